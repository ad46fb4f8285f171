// Combiner complex multiplier

// Keep every copy in its own hierarchy, because a flat synthesis merges equal registers and the estimate copies
// exist to split the fan-out of one register set over the four multipliers.
(* keep_hierarchy *)
module sc_cmult
  import ptd_pkg::*;
#(
  parameter bit                       CONJ_ESTIMATE = 1'b1,
  parameter logic signed [WACC_W-1:0] RESET_I       = '0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      estimate_load,
  input  logic signed [WACC_W:0]    step_i,
  input  logic signed [WACC_W:0]    step_q,
  input  logic signed [DEROT_W-1:0] sample_i_next,
  input  logic signed [DEROT_W-1:0] sample_q_next,
  output logic signed [COEF_W+DEROT_W:0] product_i,
  output logic signed [COEF_W+DEROT_W:0] product_q
);

  localparam int PRODUCT_W = COEF_W + DEROT_W;
  localparam int DIGITS    = (DEROT_W + 1) / 2;

  (* keep *) logic signed [WACC_W-1:0] accumulator_i;
  (* keep *) logic signed [WACC_W-1:0] accumulator_q;
  logic signed [COEF_W-1:0]    estimate_i;
  logic signed [COEF_W-1:0]    estimate_q;
  logic [1:0][DIGITS-1:0][2:0] sample_digits_next;
  logic [1:0][DIGITS-1:0][2:0] sample_digits;
  logic signed [PRODUCT_W-1:0] wi_ri_next;
  logic signed [PRODUCT_W-1:0] wq_rq_next;
  logic signed [PRODUCT_W-1:0] wi_rq_next;
  logic signed [PRODUCT_W-1:0] wq_ri_next;
  logic signed [PRODUCT_W-1:0] wi_ri;
  logic signed [PRODUCT_W-1:0] wq_rq;
  logic signed [PRODUCT_W-1:0] wi_rq;
  logic signed [PRODUCT_W-1:0] wq_ri;

  // add a clamped step to an accumulator and saturate
  function automatic logic signed [WACC_W-1:0] accumulate(input logic signed [WACC_W-1:0] value,
                                                          input logic signed [WACC_W:0]   step);
    logic signed [WACC_W+1:0] total;
    total = (WACC_W+2)'(value) + (WACC_W+2)'(step);
    if (total[WACC_W+1:WACC_W-1] == {3{total[WACC_W+1]}}) begin
      return total[WACC_W-1:0];
    end
    return {total[WACC_W+1], {(WACC_W-1){~total[WACC_W+1]}}};
  endfunction

  // Update this copy from the step that also reaches the master, so all copies stay equal and no
  // next-value net runs from the estimate unit to the multipliers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_i <= RESET_I;
      accumulator_q <= '0;
    end else if (estimate_load) begin
      accumulator_i <= accumulate(accumulator_i, step_i);
      accumulator_q <= accumulate(accumulator_q, step_q);
    end
  end

  assign estimate_i = accumulator_i[WACC_W-1:WACC_FRAC];
  assign estimate_q = accumulator_q[WACC_W-1:WACC_FRAC];

  // recode the sample into this copy's own digit register (stage 4)
  // Each multiplier copy registers the digits itself, so the stage-5 products start from a local
  // register instead of a sample net that fans out to eight recoders.
  sc_booth_recoder #(
    .TERMS (2),
    .B_W   (DEROT_W)
  ) u_recoder (
    .b      ({sample_q_next, sample_i_next}),
    .digits (sample_digits_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_digits <= '0;
    end else begin
      sample_digits <= sample_digits_next;
    end
  end

  // form the real products (stage 5)
  sc_multiplier #(
    .TERMS   (1),
    .A_W     (COEF_W),
    .B_W     (DEROT_W),
    .SUM_W   (PRODUCT_W),
    .RECODED (1'b1)
  ) u_wi_ri (
    .a      (estimate_i),
    .b      (sample_digits[0]),
    .negate (1'b0),
    .sum    (wi_ri_next)
  );

  sc_multiplier #(
    .TERMS   (1),
    .A_W     (COEF_W),
    .B_W     (DEROT_W),
    .SUM_W   (PRODUCT_W),
    .RECODED (1'b1)
  ) u_wq_rq (
    .a      (estimate_q),
    .b      (sample_digits[1]),
    .negate (1'b0),
    .sum    (wq_rq_next)
  );

  sc_multiplier #(
    .TERMS   (1),
    .A_W     (COEF_W),
    .B_W     (DEROT_W),
    .SUM_W   (PRODUCT_W),
    .RECODED (1'b1)
  ) u_wi_rq (
    .a      (estimate_i),
    .b      (sample_digits[1]),
    .negate (1'b0),
    .sum    (wi_rq_next)
  );

  sc_multiplier #(
    .TERMS   (1),
    .A_W     (COEF_W),
    .B_W     (DEROT_W),
    .SUM_W   (PRODUCT_W),
    .RECODED (1'b1)
  ) u_wq_ri (
    .a      (estimate_q),
    .b      (sample_digits[0]),
    .negate (1'b0),
    .sum    (wq_ri_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wi_ri <= '0;
      wq_rq <= '0;
      wi_rq <= '0;
      wq_ri <= '0;
    end else begin
      wi_ri <= wi_ri_next;
      wq_rq <= wq_rq_next;
      wi_rq <= wi_rq_next;
      wq_ri <= wq_ri_next;
    end
  end

  // sum to the complex product (stage 6)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= (PRODUCT_W+1)'(wi_ri) + (PRODUCT_W+1)'(wq_rq);
      if (CONJ_ESTIMATE) begin
        product_q <= (PRODUCT_W+1)'(wi_rq) - (PRODUCT_W+1)'(wq_ri);
      end else begin
        product_q <= (PRODUCT_W+1)'(wq_ri) - (PRODUCT_W+1)'(wi_rq);
      end
    end
  end

endmodule
