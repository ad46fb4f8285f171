// 16QAM slicer

module sc_slicer
  import ptd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic signed [SYM_W-1:0]   y1_i,
  input  logic signed [SYM_W-1:0]   y1_q,
  input  logic signed [SYM_W-1:0]   y2_i,
  input  logic signed [SYM_W-1:0]   y2_q,
  input  logic                      y_valid,
  input  logic                      y_sof,
  input  logic signed [DEROT_W-1:0] r1_7_i,
  input  logic signed [DEROT_W-1:0] r1_7_q,
  input  logic signed [DEROT_W-1:0] r2_7_i,
  input  logic signed [DEROT_W-1:0] r2_7_q,
  output logic [4*SYM_W-1:0]        sym,
  output logic                      sym_valid,
  output logic                      sym_sof,
  output logic signed [2:0]         dec1_i,
  output logic signed [2:0]         dec1_q,
  output logic signed [2:0]         dec2_i,
  output logic signed [2:0]         dec2_q,
  output logic signed [ERR_W-1:0]   e1_next_i,
  output logic signed [ERR_W-1:0]   e1_next_q,
  output logic signed [ERR_W-1:0]   e2_next_i,
  output logic signed [ERR_W-1:0]   e2_next_q,
  output logic signed [DEROT_W-1:0] r1_8_i,
  output logic signed [DEROT_W-1:0] r1_8_q,
  output logic signed [DEROT_W-1:0] r2_8_i,
  output logic signed [DEROT_W-1:0] r2_8_q
);

  logic signed [2:0] level1_i;
  logic signed [2:0] level1_q;
  logic signed [2:0] level2_i;
  logic signed [2:0] level2_q;

  function automatic logic signed [2:0] level(input logic signed [SYM_W-1:0] value);
    if (value >= SYM_W'(512)) begin
      return 3'sd3;
    end
    if (value >= SYM_W'(0)) begin
      return 3'sd1;
    end
    if (value >= -SYM_W'(512)) begin
      return -3'sd1;
    end
    return -3'sd3;
  endfunction

  // measure the error against 256 L
  function automatic logic signed [ERR_W-1:0] level_error(input logic signed [2:0] decision,
                                                           input logic signed [SYM_W-1:0] value);
    return (ERR_W'(decision) <<< 8) - ERR_W'(value);
  endfunction

  // decide every component
  assign level1_i = level(y1_i);
  assign level1_q = level(y1_q);
  assign level2_i = level(y2_i);
  assign level2_q = level(y2_q);

  // Hand the errors to the estimate update unregistered, because it selects the operands of its
  // gradient term before stage 8 and registers only those.
  assign e1_next_i = level_error(level1_i, y1_i);
  assign e1_next_q = level_error(level1_q, y1_q);
  assign e2_next_i = level_error(level2_i, y2_i);
  assign e2_next_q = level_error(level2_q, y2_q);

  // register decisions and symbols (stage 8)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym       <= '0;
      sym_valid <= 1'b0;
      sym_sof   <= 1'b0;
      dec1_i    <= '0;
      dec1_q    <= '0;
      dec2_i    <= '0;
      dec2_q    <= '0;
      r1_8_i    <= '0;
      r1_8_q    <= '0;
      r2_8_i    <= '0;
      r2_8_q    <= '0;
    end else begin
      sym       <= {y2_q, y2_i, y1_q, y1_i};
      sym_valid <= y_valid;
      sym_sof   <= y_sof;
      dec1_i    <= level1_i;
      dec1_q    <= level1_q;
      dec2_i    <= level2_i;
      dec2_q    <= level2_q;
      r1_8_i    <= r1_7_i;
      r1_8_q    <= r1_7_q;
      r2_8_i    <= r2_7_i;
      r2_8_q    <= r2_7_q;
    end
  end

endmodule
