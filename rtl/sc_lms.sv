// Channel estimate update

module sc_lms
  import ptd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      valid_8,
  input  logic signed [DEROT_W-1:0] r1_8_i,
  input  logic signed [DEROT_W-1:0] r1_8_q,
  input  logic signed [DEROT_W-1:0] r2_8_i,
  input  logic signed [DEROT_W-1:0] r2_8_q,
  input  logic signed [ERR_W-1:0]   e1_8_i,
  input  logic signed [ERR_W-1:0]   e1_8_q,
  input  logic signed [ERR_W-1:0]   e2_8_i,
  input  logic signed [ERR_W-1:0]   e2_8_q,
  input  logic [3:0]                mu,
  input  logic                      lms_freeze,
  output logic                      estimate_load,
  output logic signed [COEF_W-1:0]  w1_next_i,
  output logic signed [COEF_W-1:0]  w1_next_q,
  output logic signed [COEF_W-1:0]  w2_next_i,
  output logic signed [COEF_W-1:0]  w2_next_q,
  output logic signed [COEF_W-1:0]  w1_i,
  output logic signed [COEF_W-1:0]  w1_q,
  output logic signed [COEF_W-1:0]  w2_i,
  output logic signed [COEF_W-1:0]  w2_q
);

  localparam int COUNT_W    = 3;
  localparam int TERM_W     = DEROT_W + ERR_W + 1;
  localparam int GRADIENT_W = TERM_W + 1;
  localparam int STEP_W     = GRADIENT_W + 1;
  localparam int WIDE_W     = STEP_W + 1;

  logic [COUNT_W-1:0]           cnt;
  logic signed [TERM_W-1:0]     term1_i;
  logic signed [TERM_W-1:0]     term1_q;
  logic signed [TERM_W-1:0]     term2_i;
  logic signed [TERM_W-1:0]     term2_q;
  logic                         update_10;
  logic signed [GRADIENT_W-1:0] g1_i;
  logic signed [GRADIENT_W-1:0] g1_q;
  logic signed [GRADIENT_W-1:0] g2_i;
  logic signed [GRADIENT_W-1:0] g2_q;
  logic signed [STEP_W-1:0]     g1_i_sum;
  logic signed [STEP_W-1:0]     g1_q_sum;
  logic signed [STEP_W-1:0]     g2_i_sum;
  logic signed [STEP_W-1:0]     g2_q_sum;
  logic signed [WACC_W-1:0]     w1acc_i;
  logic signed [WACC_W-1:0]     w1acc_q;
  logic signed [WACC_W-1:0]     w2acc_i;
  logic signed [WACC_W-1:0]     w2acc_q;
  logic signed [WACC_W-1:0]     w1acc_i_next;
  logic signed [WACC_W-1:0]     w1acc_q_next;
  logic signed [WACC_W-1:0]     w2acc_i_next;
  logic signed [WACC_W-1:0]     w2acc_q_next;

  function automatic logic signed [WACC_W-1:0] saturate(input logic signed [WIDE_W-1:0] value);
    if (value[WIDE_W-1:WACC_W-1] == {(WIDE_W-WACC_W+1){value[WIDE_W-1]}}) begin
      return value[WACC_W-1:0];
    end
    return {value[WIDE_W-1], {(WACC_W-1){~value[WIDE_W-1]}}};
  endfunction

  // count valid pairs at stage 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt <= '0;
    end else if (valid_8) begin
      if (cnt == COUNT_W'(LMS_INTERVAL - 1)) begin
        cnt <= '0;
      end else begin
        cnt <= cnt + 1'b1;
      end
    end
  end

  if (LMS_INTERVAL >= 4) begin : single_multiplier

    logic signed [DEROT_W-1:0] x_i;
    logic signed [DEROT_W-1:0] x_q;
    logic signed [ERR_W-1:0]   y_i;
    logic signed [ERR_W-1:0]   y_q;
    logic                      into_g1_9;
    logic                      into_g2_9;
    logic                      update_9;
    logic signed [TERM_W-1:0]  product_i;
    logic signed [TERM_W-1:0]  product_q;
    logic                      into_g1_10;
    logic                      into_g2_10;

    // select r1 conj(e1), -r2 e2, r2 e1, r1 conj(e2) (stage 9)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        x_i       <= '0;
        x_q       <= '0;
        y_i       <= '0;
        y_q       <= '0;
        into_g1_9 <= 1'b0;
        into_g2_9 <= 1'b0;
        update_9  <= 1'b0;
      end else begin
        into_g1_9 <= valid_8 & (cnt <= COUNT_W'(1));
        into_g2_9 <= valid_8 & ((cnt == COUNT_W'(2)) | (cnt == COUNT_W'(3)));
        update_9  <= valid_8 & (cnt == COUNT_W'(3));
        case (cnt[1:0])
          2'd0: begin
            x_i <= r1_8_i;
            x_q <= r1_8_q;
            y_i <= e1_8_i;
            y_q <= -e1_8_q;
          end
          2'd1: begin
            x_i <= r2_8_i;
            x_q <= r2_8_q;
            y_i <= -e2_8_i;
            y_q <= -e2_8_q;
          end
          2'd2: begin
            x_i <= r2_8_i;
            x_q <= r2_8_q;
            y_i <= e1_8_i;
            y_q <= e1_8_q;
          end
          default: begin
            x_i <= r1_8_i;
            x_q <= r1_8_q;
            y_i <= e2_8_i;
            y_q <= -e2_8_q;
          end
        endcase
      end
    end

    // multiply (stage 10)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        product_i  <= '0;
        product_q  <= '0;
        into_g1_10 <= 1'b0;
        into_g2_10 <= 1'b0;
        update_10  <= 1'b0;
      end else begin
        product_i  <= TERM_W'(x_i) * TERM_W'(y_i) - TERM_W'(x_q) * TERM_W'(y_q);
        product_q  <= TERM_W'(x_i) * TERM_W'(y_q) + TERM_W'(x_q) * TERM_W'(y_i);
        into_g1_10 <= into_g1_9;
        into_g2_10 <= into_g2_9;
        update_10  <= update_9;
      end
    end

    // route the term to its gradient
    assign term1_i = into_g1_10 ? product_i : '0;
    assign term1_q = into_g1_10 ? product_q : '0;
    assign term2_i = into_g2_10 ? product_i : '0;
    assign term2_q = into_g2_10 ? product_q : '0;

  end else begin : dual_multiplier

    logic signed [DEROT_W-1:0] x1_i;
    logic signed [DEROT_W-1:0] x1_q;
    logic signed [ERR_W-1:0]   y1_i;
    logic signed [ERR_W-1:0]   y1_q;
    logic signed [DEROT_W-1:0] x2_i;
    logic signed [DEROT_W-1:0] x2_q;
    logic signed [ERR_W-1:0]   y2_i;
    logic signed [ERR_W-1:0]   y2_q;
    logic                      term_9;
    logic                      update_9;
    logic signed [TERM_W-1:0]  product1_i;
    logic signed [TERM_W-1:0]  product1_q;
    logic signed [TERM_W-1:0]  product2_i;
    logic signed [TERM_W-1:0]  product2_q;
    logic                      term_10;

    // select r1 conj(e1) with r2 e1, then -r2 e2 with r1 conj(e2) (stage 9)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        x1_i     <= '0;
        x1_q     <= '0;
        y1_i     <= '0;
        y1_q     <= '0;
        x2_i     <= '0;
        x2_q     <= '0;
        y2_i     <= '0;
        y2_q     <= '0;
        term_9   <= 1'b0;
        update_9 <= 1'b0;
      end else begin
        term_9   <= valid_8 & (cnt <= COUNT_W'(1));
        update_9 <= valid_8 & (cnt == COUNT_W'(1));
        if (cnt[0]) begin
          x1_i <= r2_8_i;
          x1_q <= r2_8_q;
          y1_i <= -e2_8_i;
          y1_q <= -e2_8_q;
          x2_i <= r1_8_i;
          x2_q <= r1_8_q;
          y2_i <= e2_8_i;
          y2_q <= -e2_8_q;
        end else begin
          x1_i <= r1_8_i;
          x1_q <= r1_8_q;
          y1_i <= e1_8_i;
          y1_q <= -e1_8_q;
          x2_i <= r2_8_i;
          x2_q <= r2_8_q;
          y2_i <= e1_8_i;
          y2_q <= e1_8_q;
        end
      end
    end

    // multiply (stage 10)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        product1_i <= '0;
        product1_q <= '0;
        product2_i <= '0;
        product2_q <= '0;
        term_10    <= 1'b0;
        update_10  <= 1'b0;
      end else begin
        product1_i <= TERM_W'(x1_i) * TERM_W'(y1_i) - TERM_W'(x1_q) * TERM_W'(y1_q);
        product1_q <= TERM_W'(x1_i) * TERM_W'(y1_q) + TERM_W'(x1_q) * TERM_W'(y1_i);
        product2_i <= TERM_W'(x2_i) * TERM_W'(y2_i) - TERM_W'(x2_q) * TERM_W'(y2_q);
        product2_q <= TERM_W'(x2_i) * TERM_W'(y2_q) + TERM_W'(x2_q) * TERM_W'(y2_i);
        term_10    <= term_9;
        update_10  <= update_9;
      end
    end

    // drop the products of a pair without a term
    assign term1_i = term_10 ? product1_i : '0;
    assign term1_q = term_10 ? product1_q : '0;
    assign term2_i = term_10 ? product2_i : '0;
    assign term2_q = term_10 ? product2_q : '0;

  end

  // accumulate and saturate (stage 11)
  assign g1_i_sum = STEP_W'(g1_i) + STEP_W'(term1_i);
  assign g1_q_sum = STEP_W'(g1_q) + STEP_W'(term1_q);
  assign g2_i_sum = STEP_W'(g2_i) + STEP_W'(term2_i);
  assign g2_q_sum = STEP_W'(g2_q) + STEP_W'(term2_q);

  assign w1acc_i_next = saturate(WIDE_W'(w1acc_i) + WIDE_W'(g1_i_sum >>> mu));
  assign w1acc_q_next = saturate(WIDE_W'(w1acc_q) + WIDE_W'(g1_q_sum >>> mu));
  assign w2acc_i_next = saturate(WIDE_W'(w2acc_i) + WIDE_W'(g2_i_sum >>> mu));
  assign w2acc_q_next = saturate(WIDE_W'(w2acc_q) + WIDE_W'(g2_q_sum >>> mu));

  // clear the gradients at every update slot, frozen or not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g1_i <= '0;
      g1_q <= '0;
      g2_i <= '0;
      g2_q <= '0;
    end else if (update_10) begin
      g1_i <= '0;
      g1_q <= '0;
      g2_i <= '0;
      g2_q <= '0;
    end else begin
      g1_i <= g1_i_sum[GRADIENT_W-1:0];
      g1_q <= g1_q_sum[GRADIENT_W-1:0];
      g2_i <= g2_i_sum[GRADIENT_W-1:0];
      g2_q <= g2_q_sum[GRADIENT_W-1:0];
    end
  end

  // load the master estimate
  assign estimate_load = update_10 & ~lms_freeze;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1acc_i <= WACC_W'(1024 << WACC_FRAC);
      w1acc_q <= '0;
      w2acc_i <= '0;
      w2acc_q <= '0;
    end else if (estimate_load) begin
      w1acc_i <= w1acc_i_next;
      w1acc_q <= w1acc_q_next;
      w2acc_i <= w2acc_i_next;
      w2acc_q <= w2acc_q_next;
    end
  end

  // export the estimate and its next value for the copies
  assign w1_i      = w1acc_i[WACC_W-1:WACC_FRAC];
  assign w1_q      = w1acc_q[WACC_W-1:WACC_FRAC];
  assign w2_i      = w2acc_i[WACC_W-1:WACC_FRAC];
  assign w2_q      = w2acc_q[WACC_W-1:WACC_FRAC];
  assign w1_next_i = w1acc_i_next[WACC_W-1:WACC_FRAC];
  assign w1_next_q = w1acc_q_next[WACC_W-1:WACC_FRAC];
  assign w2_next_i = w2acc_i_next[WACC_W-1:WACC_FRAC];
  assign w2_next_q = w2acc_q_next[WACC_W-1:WACC_FRAC];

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
