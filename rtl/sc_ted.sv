// Timing error detector

module sc_ted
  import ptd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      valid_9,
  input  logic signed [14:0]        rh1_i,
  input  logic signed [14:0]        rh1_q,
  input  logic signed [14:0]        rh2_i,
  input  logic signed [14:0]        rh2_q,
  input  logic signed [DEROT_W-1:0] r1_9_i,
  input  logic signed [DEROT_W-1:0] r1_9_q,
  input  logic signed [DEROT_W-1:0] r2_9_i,
  input  logic signed [DEROT_W-1:0] r2_9_q,
  input  logic [3:0]                ted_kp,
  input  logic [4:0]                ted_ki,
  input  logic                      ted_freeze,
  output logic signed [TED_W-1:0]   ted_error
);

  localparam int PRODUCT_W      = DEROT_W + 15;
  localparam int SUM_W          = PRODUCT_W + 2;
  localparam int PROPORTIONAL_W = 16;

  logic signed [PRODUCT_W-1:0]      t1;
  logic signed [PRODUCT_W-1:0]      t2;
  logic signed [PRODUCT_W-1:0]      t3;
  logic signed [PRODUCT_W-1:0]      t4;
  logic                             valid_10;
  logic signed [SUM_W-1:0]          ted_sum;
  logic signed [SUM_W-1:0]          integral_step;
  logic signed [SUM_W-1:0]          proportional_step;
  logic signed [SUM_W:0]            integral_sum;
  logic signed [PROPORTIONAL_W:0]   error_sum;
  logic signed [TED_INT_W-1:0]      ted_int;

  function automatic logic signed [TED_INT_W-1:0] saturate_integral(input logic signed [SUM_W:0] value);
    if (value[SUM_W:TED_INT_W-1] == {(SUM_W-TED_INT_W+2){value[SUM_W]}}) begin
      return value[TED_INT_W-1:0];
    end
    return {value[SUM_W], {(TED_INT_W-1){~value[SUM_W]}}};
  endfunction

  function automatic logic signed [PROPORTIONAL_W-1:0] saturate_proportional(input logic signed [SUM_W-1:0] value);
    if (value[SUM_W-1:PROPORTIONAL_W-1] == {(SUM_W-PROPORTIONAL_W+1){value[SUM_W-1]}}) begin
      return value[PROPORTIONAL_W-1:0];
    end
    return {value[SUM_W-1], {(PROPORTIONAL_W-1){~value[SUM_W-1]}}};
  endfunction

  function automatic logic signed [TED_W-1:0] saturate_error(input logic signed [PROPORTIONAL_W:0] value);
    if (value[PROPORTIONAL_W:TED_W-1] == {(PROPORTIONAL_W-TED_W+2){value[PROPORTIONAL_W]}}) begin
      return value[TED_W-1:0];
    end
    return {value[PROPORTIONAL_W], {(TED_W-1){~value[PROPORTIONAL_W]}}};
  endfunction

  // multiply against the re-encoded decisions (stage 10)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1       <= '0;
      t2       <= '0;
      t3       <= '0;
      t4       <= '0;
      valid_10 <= 1'b0;
    end else begin
      t1       <= PRODUCT_W'(r2_9_i) * PRODUCT_W'(rh1_i);
      t2       <= PRODUCT_W'(r2_9_q) * PRODUCT_W'(rh1_q);
      t3       <= PRODUCT_W'(r1_9_i) * PRODUCT_W'(rh2_i);
      t4       <= PRODUCT_W'(r1_9_q) * PRODUCT_W'(rh2_q);
      valid_10 <= valid_9;
    end
  end

  // sum the error and apply both gains (stage 11)
  assign ted_sum           = (SUM_W'(t1) + SUM_W'(t2)) - (SUM_W'(t3) + SUM_W'(t4));
  assign integral_step     = ted_sum >>> ted_ki;
  assign proportional_step = ted_sum >>> ted_kp;
  assign integral_sum      = (SUM_W+1)'(ted_int) + (SUM_W+1)'(integral_step);
  assign error_sum         = (PROPORTIONAL_W+1)'(ted_int >>> 10)
                           + (PROPORTIONAL_W+1)'(saturate_proportional(proportional_step));

  // update the loop filter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ted_int   <= '0;
      ted_error <= '0;
    end else if (valid_10 & ~ted_freeze) begin
      ted_int   <= saturate_integral(integral_sum);
      ted_error <= saturate_error(error_sum);
    end
  end

endmodule
