// Dacite-PTD shared definitions

package ptd_pkg;

  // LMS update interval in pairs (2 to 8)
  localparam int LMS_INTERVAL = 4;

  // sample and symbol formats
  localparam int SAMPLE_W   = 8;
  localparam int RX_WORD_W  = 33;
  localparam int DEROT_W    = 11;
  localparam int COEF_W     = 12;
  localparam int SYM_W      = 12;
  localparam int ERR_W      = 13;
  localparam int TRIG_W     = 10;
  localparam int TED_W      = 10;

  // loop state widths
  localparam int WACC_W     = 22;
  localparam int WACC_FRAC  = 10;
  localparam int PHASE_W    = 24;
  localparam int TED_INT_W  = 20;

  // loop gain defaults after core reset
  localparam logic [3:0] MU_DEFAULT     = 4'd3;
  localparam logic [3:0] CPR_KP_DEFAULT = 4'd4;
  localparam logic [4:0] CPR_KI_DEFAULT = 5'd10;
  localparam logic [3:0] TED_KP_DEFAULT = 4'd11;
  localparam logic [4:0] TED_KI_DEFAULT = 5'd13;

  // ring packet fields
  localparam int RING_W      = 28;
  localparam int RING_DATA_LO  = 0;
  localparam int RING_ADDR_LO  = 16;
  localparam int RING_WRITE    = 22;
  localparam int RING_HOP_LO   = 23;
  localparam int RING_DONE     = 26;
  localparam int RING_ERROR    = 27;

  // partition register map
  localparam logic [5:0] REG_ID       = 6'h00;
  localparam logic [5:0] REG_CONTROL  = 6'h01;
  localparam logic [5:0] REG_MU       = 6'h02;
  localparam logic [5:0] REG_CPR_GAIN = 6'h03;
  localparam logic [5:0] REG_TED_GAIN = 6'h04;
  localparam logic [5:0] REG_STATUS   = 6'h05;
  localparam logic [5:0] REG_W1_I     = 6'h06;
  localparam logic [5:0] REG_W1_Q     = 6'h07;
  localparam logic [5:0] REG_W2_I     = 6'h08;
  localparam logic [5:0] REG_W2_Q     = 6'h09;
  localparam logic [5:0] REG_PHASE    = 6'h0A;
  localparam logic [5:0] REG_FREQ     = 6'h0B;
  localparam logic [5:0] REG_TED      = 6'h0C;

  // top register map
  localparam logic [5:0] TOP_ID       = 6'h00;
  localparam logic [5:0] TOP_RATE     = 6'h01;
  localparam logic [5:0] TOP_STATUS   = 6'h02;
  localparam logic [5:0] TOP_CUTS     = 6'h03;

  // alignment buffer
  localparam int SRAM_DEPTH   = 128;
  localparam int SRAM_ADDR_W  = 7;
  localparam int SRAM_DATA_W  = 64;
  localparam int MAX_SKEW     = 64;

endpackage
