// Timing error detector

module sc_ted
  import ptd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      valid_8,
  input  logic signed [15:0]        rh1_i_next,
  input  logic signed [15:0]        rh1_q_next,
  input  logic signed [15:0]        rh2_i_next,
  input  logic signed [15:0]        rh2_q_next,
  input  logic signed [DEROT_W-1:0] r1_8_i,
  input  logic signed [DEROT_W-1:0] r1_8_q,
  input  logic signed [DEROT_W-1:0] r2_8_i,
  input  logic signed [DEROT_W-1:0] r2_8_q,
  input  logic [3:0]                ted_kp,
  input  logic [4:0]                ted_ki,
  input  logic                      ted_freeze,
  output logic signed [TED_W-1:0]   ted_error
);

  localparam int PRODUCT_W = DEROT_W + 16;
  localparam int SUM_W     = PRODUCT_W + 1;
  localparam int STEP_W    = TED_INT_W + 1;
  localparam int GAIN_W    = TED_W + 1;

  logic signed [15:0]          rh1_i;
  logic signed [15:0]          rh1_q;
  logic signed [15:0]          rh2_i;
  logic signed [15:0]          rh2_q;
  logic signed [DEROT_W-1:0]   r1_9_i;
  logic signed [DEROT_W-1:0]   r1_9_q;
  logic signed [DEROT_W-1:0]   r2_9_i;
  logic signed [DEROT_W-1:0]   r2_9_q;
  logic                        valid_9;
  logic signed [PRODUCT_W-1:0] pair1_next;
  logic signed [PRODUCT_W-1:0] pair2_next;
  logic signed [PRODUCT_W-1:0] pair1;
  logic signed [PRODUCT_W-1:0] pair2;
  logic                        valid_10;
  logic signed [SUM_W-1:0]     ted_sum;
  logic signed [STEP_W-1:0]    integral_step;
  logic signed [GAIN_W-1:0]    proportional_step;
  logic signed [STEP_W:0]      integral_sum;
  logic signed [GAIN_W:0]      error_sum;
  logic signed [TED_INT_W-1:0] ted_int;

  // Clamp both scaled errors to one bit over the value that they are added to. The clamp changes no
  // result, because a larger step saturates the sum either way.
  function automatic logic signed [STEP_W-1:0] clamp_step(input logic signed [SUM_W-1:0] value);
    if (value[SUM_W-1:STEP_W-1] == {(SUM_W-STEP_W+1){value[SUM_W-1]}}) begin
      return value[STEP_W-1:0];
    end
    return {value[SUM_W-1], {(STEP_W-1){~value[SUM_W-1]}}};
  endfunction

  function automatic logic signed [GAIN_W-1:0] clamp_gain(input logic signed [SUM_W-1:0] value);
    if (value[SUM_W-1:GAIN_W-1] == {(SUM_W-GAIN_W+1){value[SUM_W-1]}}) begin
      return value[GAIN_W-1:0];
    end
    return {value[SUM_W-1], {(GAIN_W-1){~value[SUM_W-1]}}};
  endfunction

  function automatic logic signed [TED_INT_W-1:0] saturate_integral(input logic signed [STEP_W:0] value);
    if (value[STEP_W:STEP_W-2] == {3{value[STEP_W]}}) begin
      return value[TED_INT_W-1:0];
    end
    return {value[STEP_W], {(TED_INT_W-1){~value[STEP_W]}}};
  endfunction

  function automatic logic signed [TED_W-1:0] saturate_error(input logic signed [GAIN_W:0] value);
    if (value[GAIN_W:GAIN_W-2] == {3{value[GAIN_W]}}) begin
      return value[TED_W-1:0];
    end
    return {value[GAIN_W], {(TED_W-1){~value[GAIN_W]}}};
  endfunction

  // register the re-encoded decisions and the samples (stage 9)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rh1_i   <= '0;
      rh1_q   <= '0;
      rh2_i   <= '0;
      rh2_q   <= '0;
      r1_9_i  <= '0;
      r1_9_q  <= '0;
      r2_9_i  <= '0;
      r2_9_q  <= '0;
      valid_9 <= 1'b0;
    end else begin
      rh1_i   <= rh1_i_next;
      rh1_q   <= rh1_q_next;
      rh2_i   <= rh2_i_next;
      rh2_q   <= rh2_q_next;
      r1_9_i  <= r1_8_i;
      r1_9_q  <= r1_8_q;
      r2_9_i  <= r2_8_i;
      r2_9_q  <= r2_8_q;
      valid_9 <= valid_8;
    end
  end

  // form r2i rh1i + r2q rh1q and r1i rh2i + r1q rh2q (stage 10)
  sc_multiplier #(
    .TERMS (2),
    .A_W   (16),
    .B_W   (DEROT_W),
    .SUM_W (PRODUCT_W)
  ) u_pair1 (
    .a      ({rh1_q, rh1_i}),
    .b      ({r2_9_q, r2_9_i}),
    .negate (2'b00),
    .sum    (pair1_next)
  );

  sc_multiplier #(
    .TERMS (2),
    .A_W   (16),
    .B_W   (DEROT_W),
    .SUM_W (PRODUCT_W)
  ) u_pair2 (
    .a      ({rh2_q, rh2_i}),
    .b      ({r1_9_q, r1_9_i}),
    .negate (2'b00),
    .sum    (pair2_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair1    <= '0;
      pair2    <= '0;
      valid_10 <= 1'b0;
    end else begin
      pair1    <= pair1_next;
      pair2    <= pair2_next;
      valid_10 <= valid_9;
    end
  end

  // sum the error and apply both gains (stage 11)
  assign ted_sum           = SUM_W'(pair1) - SUM_W'(pair2);
  assign integral_step     = clamp_step(ted_sum >>> ted_ki);
  assign proportional_step = clamp_gain(ted_sum >>> ted_kp);
  assign integral_sum      = (STEP_W+1)'(ted_int) + (STEP_W+1)'(integral_step);
  assign error_sum         = (GAIN_W+1)'(ted_int >>> 10) + (GAIN_W+1)'(proportional_step);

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
