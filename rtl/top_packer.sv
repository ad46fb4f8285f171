// AXI4-Stream packer

module top_packer
  import ptd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        pointer_rst_n,
  input  logic [3:0][SRAM_DATA_W-1:0] lane0_rdata,
  input  logic [3:0][SRAM_DATA_W-1:0] lane1_rdata,
  input  logic                        read_ready,
  output logic                        read_enable,
  output logic [255:0]                m_axis_tdata,
  output logic                        m_axis_tvalid,
  input  logic                        m_axis_tready,
  output logic                        m_axis_tlast,
  output logic [1:0]                  m_axis_tuser
);

  localparam int BEAT_W = 256;
  localparam int SYMBOL_W = 2 * SYM_W;
  localparam int WORD_W = 16 * SYMBOL_W;
  localparam int SOF_BIT = 2 * SYMBOL_W;
  localparam int CUT_BIT = 2 * SYMBOL_W + 1;

  typedef enum logic [1:0] {
    HOLD_NONE,
    HOLD_EVEN,
    HOLD_ODD
  } hold_t;

  hold_t                  hold_q;
  hold_t                  hold_next;
  logic                   tail_pending_q;
  logic                   group_cut_q;
  logic                   frame_open_q;
  logic                   close_q;
  logic [BEAT_W/2-1:0]    even_high_q;
  logic [BEAT_W-1:0]      tail_q;

  logic [WORD_W-1:0]      word;
  logic                   word_sof;
  logic                   word_cut;

  logic                   beat_valid;
  logic [BEAT_W-1:0]      beat_data;
  logic                   beat_last;
  logic                   beat_first;
  logic                   beat_bad;
  logic                   beat_ready;
  logic                   step;
  logic                   push;
  logic                   read;
  logic                   open_frame;
  logic                   load_high;
  logic                   load_tail;

  logic                   out_valid_q;
  logic [BEAT_W-1:0]      out_data_q;
  logic                   out_last_q;
  logic [1:0]             out_user_q;
  logic                   skid_valid_q;
  logic [BEAT_W-1:0]      skid_data_q;
  logic                   skid_last_q;
  logic [1:0]             skid_user_q;
  logic                   out_free;

  // gather the word read from all eight memories
  for (genvar k = 0; k < 4; k++) begin : g_subcarrier
    assign word[4*k*SYMBOL_W +: SYMBOL_W]       = lane0_rdata[k][SYMBOL_W-1:0];
    assign word[(4*k+1)*SYMBOL_W +: SYMBOL_W]   = lane1_rdata[k][SYMBOL_W-1:0];
    assign word[(4*k+2)*SYMBOL_W +: SYMBOL_W]   = lane0_rdata[k][2*SYMBOL_W-1:SYMBOL_W];
    assign word[(4*k+3)*SYMBOL_W +: SYMBOL_W]   = lane1_rdata[k][2*SYMBOL_W-1:SYMBOL_W];
  end

  // A word is cut when any subcarrier wrote it as a cut word.
  assign word_sof = lane0_rdata[0][SOF_BIT] | lane0_rdata[1][SOF_BIT] | lane0_rdata[2][SOF_BIT] | lane0_rdata[3][SOF_BIT];
  assign word_cut = lane0_rdata[0][CUT_BIT] | lane0_rdata[1][CUT_BIT] | lane0_rdata[2][CUT_BIT] | lane0_rdata[3][CUT_BIT];

  assign beat_ready = !skid_valid_q;

  // choose the next beat and read
  always_comb begin
    beat_valid = 1'b0;
    beat_data  = '0;
    beat_last  = 1'b0;
    beat_first = 1'b0;
    beat_bad   = 1'b0;
    step       = 1'b0;
    read       = 1'b0;
    open_frame = 1'b0;
    load_high  = 1'b0;
    load_tail  = 1'b0;
    hold_next  = hold_q;

    if (close_q) begin
      beat_valid = 1'b1;
      beat_last  = 1'b1;
      beat_bad   = 1'b1;
      step       = beat_ready;
    end else if (pointer_rst_n) begin
      if (hold_q == HOLD_EVEN && tail_pending_q) begin
        beat_valid = 1'b1;
        beat_data  = tail_q;
        beat_last  = word_sof & !word_cut;
        open_frame = !beat_last;
        step       = beat_ready;
      end else if (hold_q == HOLD_EVEN && word_cut) begin
        beat_valid = frame_open_q;
        beat_last  = 1'b1;
        beat_bad   = 1'b1;
        step       = read_ready & (beat_ready | !frame_open_q);
        read       = 1'b1;
        hold_next  = HOLD_ODD;
      end else if (hold_q == HOLD_EVEN) begin
        beat_valid = 1'b1;
        beat_data  = word[BEAT_W-1:0];
        beat_first = word_sof;
        open_frame = 1'b1;
        load_high  = 1'b1;
        step       = read_ready & beat_ready;
        read       = 1'b1;
        hold_next  = HOLD_ODD;
      end else if (hold_q == HOLD_ODD && group_cut_q) begin
        step      = 1'b1;
        read      = read_ready;
        hold_next = HOLD_NONE;
        if (read_ready) begin
          hold_next = HOLD_EVEN;
        end
      end else if (hold_q == HOLD_ODD && word_cut) begin
        beat_valid = 1'b1;
        beat_data  = {{(BEAT_W/2){1'b0}}, even_high_q};
        beat_last  = 1'b1;
        beat_bad   = 1'b1;
        step       = beat_ready;
        read       = read_ready;
        hold_next  = HOLD_NONE;
        if (read_ready) begin
          hold_next = HOLD_EVEN;
        end
      end else if (hold_q == HOLD_ODD) begin
        beat_valid = 1'b1;
        beat_data  = {word[BEAT_W/2-1:0], even_high_q};
        load_tail  = 1'b1;
        open_frame = 1'b1;
        step       = beat_ready;
        read       = read_ready;
        hold_next  = HOLD_NONE;
        if (read_ready) begin
          hold_next = HOLD_EVEN;
        end
      end else begin
        step      = read_ready;
        read      = read_ready;
        hold_next = HOLD_EVEN;
      end
    end
  end

  assign read_enable = read & step;
  assign push        = beat_valid & step;

  // sequence the groups
  always_ff @(posedge clk) begin
    if (!rst_n || !pointer_rst_n) begin
      hold_q         <= HOLD_NONE;
      tail_pending_q <= 1'b0;
      group_cut_q    <= 1'b0;
    end else if (step && !close_q) begin
      hold_q <= hold_next;
      if (hold_q == HOLD_EVEN && tail_pending_q) begin
        tail_pending_q <= 1'b0;
      end else if (hold_q == HOLD_EVEN) begin
        group_cut_q <= word_cut;
      end else if (hold_q == HOLD_ODD) begin
        tail_pending_q <= load_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && load_high) begin
      even_high_q <= word[WORD_W-1:BEAT_W];
    end
    if (step && load_tail) begin
      tail_q <= word[WORD_W-1:BEAT_W/2];
    end
  end

  // Losing the pointers in mid-frame closes the open frame with a padded bad beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      close_q      <= 1'b0;
    end else if (push) begin
      frame_open_q <= open_frame;
      close_q      <= 1'b0;
    end else if (!pointer_rst_n && frame_open_q) begin
      frame_open_q <= 1'b0;
      close_q      <= 1'b1;
    end
  end

  // load the output or the skid register
  assign out_free = !out_valid_q | m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_last_q   <= 1'b0;
      out_user_q   <= '0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      if (skid_valid_q) begin
        out_valid_q  <= 1'b1;
        out_last_q   <= skid_last_q;
        out_user_q   <= skid_user_q;
        skid_valid_q <= 1'b0;
      end else begin
        out_valid_q <= push;
        out_last_q  <= beat_last;
        out_user_q  <= {beat_bad, beat_first};
      end
    end else if (push) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (skid_valid_q || push)) begin
      out_data_q <= skid_valid_q ? skid_data_q : beat_data;
    end
    if (!out_free && push) begin
      skid_data_q <= beat_data;
      skid_last_q <= beat_last;
      skid_user_q <= {beat_bad, beat_first};
    end
  end

  // The synchronized reset asserts at once and the valid register clears only at the next edge, so
  // the reset also gates the valid to keep a beat from being taken in reset.
  assign m_axis_tdata  = out_data_q;
  assign m_axis_tvalid = out_valid_q & rst_n;
  assign m_axis_tlast  = out_last_q;
  assign m_axis_tuser  = out_user_q;

endmodule
