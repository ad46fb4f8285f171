// Subcarrier write side

module top_align
  import ptd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [4*SYM_W-1:0]     sc_sym,
  input  logic                   sc_sym_valid,
  input  logic                   sc_sym_sof,
  input  logic                   arm,
  input  logic                   stop,
  input  logic                   cut_begin,
  input  logic [SRAM_ADDR_W:0]   fill_target,
  input  logic [SRAM_ADDR_W:0]   read_pointer,
  output logic                   start,
  output logic                   running,
  output logic                   overflow,
  output logic [SRAM_ADDR_W:0]   write_pointer,
  output logic [SRAM_ADDR_W:0]   write_gray,
  output logic                   wen,
  output logic [SRAM_ADDR_W-1:0] waddr,
  output logic [SRAM_DATA_W-1:0] wdata_lane0,
  output logic [SRAM_DATA_W-1:0] wdata_lane1
);

  localparam int HALF_W = 2 * SYM_W;

  logic                 running_q;
  logic                 cutting_q;
  logic                 second_q;
  logic [HALF_W-1:0]    lane0_first_q;
  logic [HALF_W-1:0]    lane0_second_q;
  logic [HALF_W-1:0]    lane1_first_q;
  logic [HALF_W-1:0]    lane1_second_q;
  logic                 sof_q;
  logic                 cut_q;
  logic                 wen_q;
  logic [SRAM_ADDR_W-1:0] waddr_q;
  logic [SRAM_ADDR_W:0] pointer_q;
  logic [SRAM_ADDR_W:0] gray_q;

  logic                 take;
  logic                 first_half;
  logic                 second_half;
  logic [SRAM_ADDR_W:0] occupancy;
  logic                 full;
  logic                 data_write;
  logic                 fill_write;
  logic                 write;

  // classify the incoming pair
  assign take        = sc_sym_valid & !stop & !cutting_q;
  assign start       = arm & take & sc_sym_sof & !running_q;
  assign first_half  = take & (start | (running_q & !second_q));
  assign second_half = take & running_q & second_q;

  // check room against the synchronized read pointer
  assign occupancy = pointer_q - read_pointer;
  assign full      = (occupancy == SRAM_DEPTH[SRAM_ADDR_W:0]);

  // pick the word to write
  assign data_write = second_half & !full;
  assign overflow   = second_half & full;
  assign fill_write = cutting_q & (pointer_q != fill_target) & !full;
  assign write      = data_write | fill_write;

  // Follow this writer's own cut, from the first cut cycle until its pointer reaches the fill target.
  // After a rate switch the writers can be armed again before a writer that lags has written all of
  // its cut words, and that writer takes no frame start until it has.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cutting_q <= 1'b0;
    end else if (cut_begin) begin
      cutting_q <= 1'b1;
    end else if (pointer_q == fill_target) begin
      cutting_q <= 1'b0;
    end
  end

  // track the writer state and word half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      second_q  <= 1'b0;
    end else if (stop) begin
      running_q <= 1'b0;
      second_q  <= 1'b0;
    end else begin
      if (start) begin
        running_q <= 1'b1;
      end
      if (first_half) begin
        second_q <= 1'b1;
      end else if (second_half) begin
        second_q <= 1'b0;
      end
    end
  end

  // assemble the word of both lanes
  always_ff @(posedge clk) begin
    if (first_half) begin
      lane0_first_q <= sc_sym[HALF_W-1:0];
      lane1_first_q <= sc_sym[2*HALF_W-1:HALF_W];
    end
    if (data_write) begin
      lane0_second_q <= sc_sym[HALF_W-1:0];
      lane1_second_q <= sc_sym[2*HALF_W-1:HALF_W];
    end
  end

  // A cut word keeps whatever symbols the registers hold, because the reader never sends them.
  always_ff @(posedge clk) begin
    if (fill_write) begin
      sof_q <= 1'b0;
      cut_q <= 1'b1;
    end else if (first_half) begin
      sof_q <= sc_sym_sof;
      cut_q <= 1'b0;
    end
  end

  // issue the write and advance the pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen_q     <= 1'b0;
      pointer_q <= '0;
    end else begin
      wen_q <= write;
      if (write) begin
        pointer_q <= pointer_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      waddr_q <= pointer_q[SRAM_ADDR_W-1:0];
    end
  end

  // The Gray copy follows the pointer by one cycle, so it steps at the edge that writes the word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gray_q <= '0;
    end else begin
      gray_q <= pointer_q ^ (pointer_q >> 1);
    end
  end

  // drive the memory pair
  assign wen         = wen_q;
  assign waddr       = waddr_q;
  assign wdata_lane0 = {{(SRAM_DATA_W-2*HALF_W-2){1'b0}}, cut_q, sof_q, lane0_second_q, lane0_first_q};
  assign wdata_lane1 = {{(SRAM_DATA_W-2*HALF_W-2){1'b0}}, cut_q, sof_q, lane1_second_q, lane1_first_q};

  assign running       = running_q;
  assign write_pointer = pointer_q;
  assign write_gray    = gray_q;

endmodule
