// Channel estimate update

module sc_lms
  import ptd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      valid_8,
  input  logic signed [DEROT_W-1:0] r1_7_i,
  input  logic signed [DEROT_W-1:0] r1_7_q,
  input  logic signed [DEROT_W-1:0] r2_7_i,
  input  logic signed [DEROT_W-1:0] r2_7_q,
  input  logic signed [ERR_W-1:0]   e1_next_i,
  input  logic signed [ERR_W-1:0]   e1_next_q,
  input  logic signed [ERR_W-1:0]   e2_next_i,
  input  logic signed [ERR_W-1:0]   e2_next_q,
  input  logic [3:0]                mu,
  input  logic                      lms_freeze,
  output logic                      estimate_load,
  output logic signed [WACC_W:0]    w1_step_i,
  output logic signed [WACC_W:0]    w1_step_q,
  output logic signed [WACC_W:0]    w2_step_i,
  output logic signed [WACC_W:0]    w2_step_q,
  output logic signed [COEF_W-1:0]  w1_i,
  output logic signed [COEF_W-1:0]  w1_q,
  output logic signed [COEF_W-1:0]  w2_i,
  output logic signed [COEF_W-1:0]  w2_q
);

  localparam int COUNT_W    = 3;
  localparam int PRODUCT_W  = DEROT_W + ERR_W;
  localparam int GRADIENT_W = PRODUCT_W + 2;
  localparam int STEP_W     = WACC_W + 1;

  logic [COUNT_W-1:0]           cnt;
  logic [COUNT_W-1:0]           cnt_next;
  logic signed [PRODUCT_W-1:0]  g1_a;
  logic signed [PRODUCT_W-1:0]  g1_b;
  logic signed [PRODUCT_W-1:0]  g1_c;
  logic signed [PRODUCT_W-1:0]  g1_d;
  logic signed [PRODUCT_W-1:0]  g2_a;
  logic signed [PRODUCT_W-1:0]  g2_b;
  logic signed [PRODUCT_W-1:0]  g2_c;
  logic signed [PRODUCT_W-1:0]  g2_d;
  logic                         update_9;
  logic                         update_10;
  logic signed [GRADIENT_W-1:0] g1_i;
  logic signed [GRADIENT_W-1:0] g1_q;
  logic signed [GRADIENT_W-1:0] g2_i;
  logic signed [GRADIENT_W-1:0] g2_q;
  logic signed [GRADIENT_W-1:0] g1_i_sum;
  logic signed [GRADIENT_W-1:0] g1_q_sum;
  logic signed [GRADIENT_W-1:0] g2_i_sum;
  logic signed [GRADIENT_W-1:0] g2_q_sum;
  logic signed [WACC_W-1:0]     w1acc_i;
  logic signed [WACC_W-1:0]     w1acc_q;
  logic signed [WACC_W-1:0]     w2acc_i;
  logic signed [WACC_W-1:0]     w2acc_q;

  // add three values with one carry-save level in front of the adder
  function automatic logic signed [GRADIENT_W-1:0] add3(input logic signed [GRADIENT_W-1:0] x,
                                                        input logic signed [GRADIENT_W-1:0] y,
                                                        input logic signed [GRADIENT_W-1:0] z);
    logic [GRADIENT_W-1:0] sums;
    logic [GRADIENT_W-1:0] carries;
    sums    = x ^ y ^ z;
    carries = ((x & y) | (x & z) | (y & z)) << 1;
    return sums + carries;
  endfunction

  // scale a gradient by 2^-MU and clamp it to one bit over the accumulator
  // The clamp changes no result, because a step beyond that range saturates the accumulator either way.
  function automatic logic signed [STEP_W-1:0] scale(input logic signed [GRADIENT_W-1:0] value,
                                                     input logic [3:0]                   shift);
    logic signed [GRADIENT_W-1:0] scaled;
    scaled = value >>> shift;
    if (scaled[GRADIENT_W-1:STEP_W-1] == {(GRADIENT_W-STEP_W+1){scaled[GRADIENT_W-1]}}) begin
      return scaled[STEP_W-1:0];
    end
    return {scaled[GRADIENT_W-1], {(STEP_W-1){~scaled[GRADIENT_W-1]}}};
  endfunction

  // add a clamped step to an accumulator and saturate
  function automatic logic signed [WACC_W-1:0] accumulate(input logic signed [WACC_W-1:0] value,
                                                          input logic signed [STEP_W-1:0] step);
    logic signed [WACC_W+1:0] total;
    total = (WACC_W+2)'(value) + (WACC_W+2)'(step);
    if (total[WACC_W+1:WACC_W-1] == {3{total[WACC_W+1]}}) begin
      return total[WACC_W-1:0];
    end
    return {total[WACC_W+1], {(WACC_W-1){~total[WACC_W+1]}}};
  endfunction

  // count valid pairs at stage 8
  always_comb begin
    cnt_next = cnt;
    if (valid_8) begin
      cnt_next = (cnt == COUNT_W'(LMS_INTERVAL - 1)) ? '0 : cnt + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt <= '0;
    end else begin
      cnt <= cnt_next;
    end
  end

  // Every term is the sum of two real products for each component: term_i = a + b and term_q = c + d,
  // with a = x_i e_i, b = x_q e_q, c = x_q e_i and d = x_i e_q, each negated as the term needs. The
  // operands are selected with the count of the pair that enters stage 8, so stage 9 only multiplies.
  if (LMS_INTERVAL >= 4) begin : single_multiplier

    logic                        from_r1;
    logic                        from_e1;
    logic [3:0]                  negate;
    logic signed [DEROT_W-1:0]   x_i;
    logic signed [DEROT_W-1:0]   x_q;
    logic signed [ERR_W-1:0]     y_i;
    logic signed [ERR_W-1:0]     y_q;
    logic signed [PRODUCT_W-1:0] a_next;
    logic signed [PRODUCT_W-1:0] b_next;
    logic signed [PRODUCT_W-1:0] c_next;
    logic signed [PRODUCT_W-1:0] d_next;
    logic signed [PRODUCT_W-1:0] product_a;
    logic signed [PRODUCT_W-1:0] product_b;
    logic signed [PRODUCT_W-1:0] product_c;
    logic signed [PRODUCT_W-1:0] product_d;
    logic                        into_g1_9;
    logic                        into_g2_9;

    // select r1 conj(e1), -r2 e2, r2 e1, r1 conj(e2) (stage 8)
    assign from_r1 = (cnt_next[1:0] == 2'd0) | (cnt_next[1:0] == 2'd3);
    assign from_e1 = ~cnt_next[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        x_i    <= '0;
        x_q    <= '0;
        y_i    <= '0;
        y_q    <= '0;
        negate <= '0;
      end else begin
        x_i    <= from_r1 ? r1_7_i : r2_7_i;
        x_q    <= from_r1 ? r1_7_q : r2_7_q;
        y_i    <= from_e1 ? e1_next_i : e2_next_i;
        y_q    <= from_e1 ? e1_next_q : e2_next_q;
        negate <= {cnt_next[1:0] != 2'd2, cnt_next[1:0] == 2'd1, cnt_next[1:0] == 2'd2, cnt_next[1:0] == 2'd1};
      end
    end

    // multiply (stage 9)
    sc_multiplier #(
      .TERMS (1),
      .A_W   (ERR_W),
      .B_W   (DEROT_W),
      .SUM_W (PRODUCT_W)
    ) u_a (
      .a      (y_i),
      .b      (x_i),
      .negate (negate[0]),
      .sum    (a_next)
    );

    sc_multiplier #(
      .TERMS (1),
      .A_W   (ERR_W),
      .B_W   (DEROT_W),
      .SUM_W (PRODUCT_W)
    ) u_b (
      .a      (y_q),
      .b      (x_q),
      .negate (negate[1]),
      .sum    (b_next)
    );

    sc_multiplier #(
      .TERMS (1),
      .A_W   (ERR_W),
      .B_W   (DEROT_W),
      .SUM_W (PRODUCT_W)
    ) u_c (
      .a      (y_i),
      .b      (x_q),
      .negate (negate[2]),
      .sum    (c_next)
    );

    sc_multiplier #(
      .TERMS (1),
      .A_W   (ERR_W),
      .B_W   (DEROT_W),
      .SUM_W (PRODUCT_W)
    ) u_d (
      .a      (y_q),
      .b      (x_i),
      .negate (negate[3]),
      .sum    (d_next)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        product_a <= '0;
        product_b <= '0;
        product_c <= '0;
        product_d <= '0;
        into_g1_9 <= 1'b0;
        into_g2_9 <= 1'b0;
        update_9  <= 1'b0;
      end else begin
        product_a <= a_next;
        product_b <= b_next;
        product_c <= c_next;
        product_d <= d_next;
        into_g1_9 <= valid_8 & (cnt <= COUNT_W'(1));
        into_g2_9 <= valid_8 & ((cnt == COUNT_W'(2)) | (cnt == COUNT_W'(3)));
        update_9  <= valid_8 & (cnt == COUNT_W'(3));
      end
    end

    // route the term to its gradient
    assign g1_a = into_g1_9 ? product_a : '0;
    assign g1_b = into_g1_9 ? product_b : '0;
    assign g1_c = into_g1_9 ? product_c : '0;
    assign g1_d = into_g1_9 ? product_d : '0;
    assign g2_a = into_g2_9 ? product_a : '0;
    assign g2_b = into_g2_9 ? product_b : '0;
    assign g2_c = into_g2_9 ? product_c : '0;
    assign g2_d = into_g2_9 ? product_d : '0;

  end else begin : dual_multiplier

    logic                        second;
    logic signed [DEROT_W-1:0]   x1_i;
    logic signed [DEROT_W-1:0]   x1_q;
    logic signed [DEROT_W-1:0]   x2_i;
    logic signed [DEROT_W-1:0]   x2_q;
    logic signed [ERR_W-1:0]     y_i;
    logic signed [ERR_W-1:0]     y_q;
    logic [3:0]                  negate1;
    logic [3:0]                  negate2;
    logic signed [PRODUCT_W-1:0] products_next [8];
    logic signed [PRODUCT_W-1:0] products [8];
    logic                        term_9;

    // select r1 conj(e1) with r2 e1, then -r2 e2 with r1 conj(e2) (stage 8)
    assign second = cnt_next[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        x1_i    <= '0;
        x1_q    <= '0;
        x2_i    <= '0;
        x2_q    <= '0;
        y_i     <= '0;
        y_q     <= '0;
        negate1 <= '0;
        negate2 <= '0;
      end else begin
        x1_i    <= second ? r2_7_i : r1_7_i;
        x1_q    <= second ? r2_7_q : r1_7_q;
        x2_i    <= second ? r1_7_i : r2_7_i;
        x2_q    <= second ? r1_7_q : r2_7_q;
        y_i     <= second ? e2_next_i : e1_next_i;
        y_q     <= second ? e2_next_q : e1_next_q;
        negate1 <= {1'b1, second, 1'b0, second};
        negate2 <= {second, 1'b0, ~second, 1'b0};
      end
    end

    // multiply (stage 9)
    for (genvar k = 0; k < 2; k++) begin : multiplier
      logic signed [DEROT_W-1:0] x_i;
      logic signed [DEROT_W-1:0] x_q;
      logic [3:0]                negate;

      assign x_i    = (k == 0) ? x1_i : x2_i;
      assign x_q    = (k == 0) ? x1_q : x2_q;
      assign negate = (k == 0) ? negate1 : negate2;

      sc_multiplier #(
        .TERMS (1),
        .A_W   (ERR_W),
        .B_W   (DEROT_W),
        .SUM_W (PRODUCT_W)
      ) u_a (
        .a      (y_i),
        .b      (x_i),
        .negate (negate[0]),
        .sum    (products_next[4*k])
      );

      sc_multiplier #(
        .TERMS (1),
        .A_W   (ERR_W),
        .B_W   (DEROT_W),
        .SUM_W (PRODUCT_W)
      ) u_b (
        .a      (y_q),
        .b      (x_q),
        .negate (negate[1]),
        .sum    (products_next[4*k+1])
      );

      sc_multiplier #(
        .TERMS (1),
        .A_W   (ERR_W),
        .B_W   (DEROT_W),
        .SUM_W (PRODUCT_W)
      ) u_c (
        .a      (y_i),
        .b      (x_q),
        .negate (negate[2]),
        .sum    (products_next[4*k+2])
      );

      sc_multiplier #(
        .TERMS (1),
        .A_W   (ERR_W),
        .B_W   (DEROT_W),
        .SUM_W (PRODUCT_W)
      ) u_d (
        .a      (y_q),
        .b      (x_i),
        .negate (negate[3]),
        .sum    (products_next[4*k+3])
      );
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int k = 0; k < 8; k++) begin
          products[k] <= '0;
        end
        term_9   <= 1'b0;
        update_9 <= 1'b0;
      end else begin
        for (int k = 0; k < 8; k++) begin
          products[k] <= products_next[k];
        end
        term_9   <= valid_8 & (cnt <= COUNT_W'(1));
        update_9 <= valid_8 & (cnt == COUNT_W'(1));
      end
    end

    // drop the products of a pair without a term
    assign g1_a = term_9 ? products[0] : '0;
    assign g1_b = term_9 ? products[1] : '0;
    assign g1_c = term_9 ? products[2] : '0;
    assign g1_d = term_9 ? products[3] : '0;
    assign g2_a = term_9 ? products[4] : '0;
    assign g2_b = term_9 ? products[5] : '0;
    assign g2_c = term_9 ? products[6] : '0;
    assign g2_d = term_9 ? products[7] : '0;

  end

  // accumulate the gradients, terms of this pair included (stage 10)
  // Each register holds the gradient with the term of the pair now in stage 10, so the update slot
  // only adds the scaled step. The gradients restart from zero after every update slot, frozen or not.
  assign g1_i_sum = add3(update_10 ? '0 : g1_i, GRADIENT_W'(g1_a), GRADIENT_W'(g1_b));
  assign g1_q_sum = add3(update_10 ? '0 : g1_q, GRADIENT_W'(g1_c), GRADIENT_W'(g1_d));
  assign g2_i_sum = add3(update_10 ? '0 : g2_i, GRADIENT_W'(g2_a), GRADIENT_W'(g2_b));
  assign g2_q_sum = add3(update_10 ? '0 : g2_q, GRADIENT_W'(g2_c), GRADIENT_W'(g2_d));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g1_i      <= '0;
      g1_q      <= '0;
      g2_i      <= '0;
      g2_q      <= '0;
      w1_step_i <= '0;
      w1_step_q <= '0;
      w2_step_i <= '0;
      w2_step_q <= '0;
      update_10 <= 1'b0;
    end else begin
      g1_i      <= g1_i_sum;
      g1_q      <= g1_q_sum;
      g2_i      <= g2_i_sum;
      g2_q      <= g2_q_sum;
      w1_step_i <= scale(g1_i_sum, mu);
      w1_step_q <= scale(g1_q_sum, mu);
      w2_step_i <= scale(g2_i_sum, mu);
      w2_step_q <= scale(g2_q_sum, mu);
      update_10 <= update_9;
    end
  end

  // accumulate and saturate the master estimate (stage 11)
  assign estimate_load = update_10 & ~lms_freeze;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1acc_i <= WACC_W'(1024 << WACC_FRAC);
      w1acc_q <= '0;
      w2acc_i <= '0;
      w2acc_q <= '0;
    end else if (estimate_load) begin
      w1acc_i <= accumulate(w1acc_i, w1_step_i);
      w1acc_q <= accumulate(w1acc_q, w1_step_q);
      w2acc_i <= accumulate(w2acc_i, w2_step_i);
      w2acc_q <= accumulate(w2acc_q, w2_step_q);
    end
  end

  // export the estimate
  assign w1_i = w1acc_i[WACC_W-1:WACC_FRAC];
  assign w1_q = w1acc_q[WACC_W-1:WACC_FRAC];
  assign w2_i = w2acc_i[WACC_W-1:WACC_FRAC];
  assign w2_q = w2acc_q[WACC_W-1:WACC_FRAC];

  // check the age of the oldest pair of every update
  // A pair seen at stage 8 entered the combiner three edges before, and a new estimate is used from one edge
  // after stage 11, so a first pair seen k cycles before its update slot at stage 10 is k + 5 cycles old.
  update_age: assert property (@(posedge clk) disable iff (!rst_n)
    !update_10
    || $past(valid_8 && cnt == COUNT_W'(0), 2)
    || $past(valid_8 && cnt == COUNT_W'(0), 3)
    || $past(valid_8 && cnt == COUNT_W'(0), 4)
    || $past(valid_8 && cnt == COUNT_W'(0), 5)
    || $past(valid_8 && cnt == COUNT_W'(0), 6));

endmodule
