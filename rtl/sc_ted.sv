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

  localparam int DIGITS    = (DEROT_W + 1) / 2;
  localparam int PRODUCT_W = DEROT_W + 16;
  localparam int SUM_W     = PRODUCT_W + 1;
  localparam int LOW_W     = SUM_W / 2;
  localparam int STEP_W    = TED_INT_W + 1;
  localparam int GAIN_W    = TED_W + 1;

  logic signed [15:0]          rh1_i;
  logic signed [15:0]          rh1_q;
  logic signed [15:0]          rh2_i;
  logic signed [15:0]          rh2_q;
  logic [1:0][DIGITS-1:0][2:0] r1_digits_next;
  logic [1:0][DIGITS-1:0][2:0] r2_digits_next;
  logic [1:0][DIGITS-1:0][2:0] r1_digits;
  logic [1:0][DIGITS-1:0][2:0] r2_digits;
  logic                        valid_9;
  logic [2*SUM_W-1:0]          pair1_rows;
  logic [2*SUM_W-1:0]          pair2_rows;
  logic [SUM_W-1:0]            half_sum;
  logic [SUM_W-1:0]            half_carry;
  logic [SUM_W-1:0]            row_sum;
  logic [SUM_W-1:0]            row_carry;
  logic [LOW_W:0]              low_total;
  logic [LOW_W:0]              low_sum_row;
  logic [LOW_W:0]              low_carry_row;
  logic [LOW_W-1:0]            sum_low;
  logic                        carry_low;
  logic [SUM_W-LOW_W-1:0]      high_sum;
  logic [SUM_W-LOW_W-1:0]      high_carry;
  logic [SUM_W-LOW_W-1:0]      high_total;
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

  // recode the samples for stage 10
  sc_booth_recoder #(
    .TERMS (2),
    .B_W   (DEROT_W)
  ) u_r1_recoder (
    .b      ({r1_8_q, r1_8_i}),
    .digits (r1_digits_next)
  );

  sc_booth_recoder #(
    .TERMS (2),
    .B_W   (DEROT_W)
  ) u_r2_recoder (
    .b      ({r2_8_q, r2_8_i}),
    .digits (r2_digits_next)
  );

  // register the re-encoded decisions and the sample digits (stage 9)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rh1_i     <= '0;
      rh1_q     <= '0;
      rh2_i     <= '0;
      rh2_q     <= '0;
      r1_digits <= '0;
      r2_digits <= '0;
      valid_9   <= 1'b0;
    end else begin
      rh1_i     <= rh1_i_next;
      rh1_q     <= rh1_q_next;
      rh2_i     <= rh2_i_next;
      rh2_q     <= rh2_q_next;
      r1_digits <= r1_digits_next;
      r2_digits <= r2_digits_next;
      valid_9   <= valid_8;
    end
  end

  // form r2i rh1i + r2q rh1q and -(r1i rh2i + r1q rh2q) in carry-save form (stage 10)
  // The rows are as wide as the error sum, so their total modulo 2^SUM_W is exact.
  sc_multiplier #(
    .TERMS      (2),
    .A_W        (16),
    .B_W        (DEROT_W),
    .SUM_W      (SUM_W),
    .RECODED    (1'b1),
    .CARRY_SAVE (1'b1)
  ) u_pair1 (
    .a      ({rh1_q, rh1_i}),
    .b      (r2_digits),
    .negate (2'b00),
    .sum    (pair1_rows)
  );

  sc_multiplier #(
    .TERMS      (2),
    .A_W        (16),
    .B_W        (DEROT_W),
    .SUM_W      (SUM_W),
    .RECODED    (1'b1),
    .CARRY_SAVE (1'b1)
  ) u_pair2 (
    .a      ({rh2_q, rh2_i}),
    .b      (r1_digits),
    .negate (2'b11),
    .sum    (pair2_rows)
  );

  // compress the four rows to two
  assign half_sum   = pair1_rows[SUM_W-1:0] ^ pair1_rows[2*SUM_W-1:SUM_W] ^ pair2_rows[SUM_W-1:0];
  assign half_carry = ((pair1_rows[SUM_W-1:0] & pair1_rows[2*SUM_W-1:SUM_W])
                      | (pair1_rows[SUM_W-1:0] & pair2_rows[SUM_W-1:0])
                      | (pair1_rows[2*SUM_W-1:SUM_W] & pair2_rows[SUM_W-1:0])) << 1;
  assign row_sum    = half_sum ^ half_carry ^ pair2_rows[2*SUM_W-1:SUM_W];
  assign row_carry  = ((half_sum & half_carry) | (half_sum & pair2_rows[2*SUM_W-1:SUM_W])
                      | (half_carry & pair2_rows[2*SUM_W-1:SUM_W])) << 1;

  // add the low half now and keep the high half in carry-save form
  // The error sum is split over stages 10 and 11 to balance their paths.
  assign low_sum_row   = {1'b0, row_sum[LOW_W-1:0]};
  assign low_carry_row = {1'b0, row_carry[LOW_W-1:0]};

  sc_prefix_adder #(
    .WIDTH (LOW_W + 1)
  ) u_low_adder (
    .a   (low_sum_row),
    .b   (low_carry_row),
    .sum (low_total)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_low    <= '0;
      carry_low  <= 1'b0;
      high_sum   <= '0;
      high_carry <= '0;
      valid_10   <= 1'b0;
    end else begin
      sum_low    <= low_total[LOW_W-1:0];
      carry_low  <= low_total[LOW_W];
      high_sum   <= row_sum[SUM_W-1:LOW_W];
      high_carry <= row_carry[SUM_W-1:LOW_W];
      valid_10   <= valid_9;
    end
  end

  // sum the error and apply both gains (stage 11)
  assign high_total        = high_sum + high_carry + (SUM_W-LOW_W)'(carry_low);
  assign ted_sum           = {high_total, sum_low};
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
