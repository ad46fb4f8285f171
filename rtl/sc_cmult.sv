// Combiner complex multiplier

// Keep every copy in its own hierarchy, because a flat synthesis merges equal registers and the estimate copies
// exist to split the fan-out of one register set over the four multipliers.
(* keep_hierarchy *)
module sc_cmult
  import ptd_pkg::*;
#(
  parameter bit                       CONJ_ESTIMATE = 1'b1,
  parameter logic signed [COEF_W-1:0] RESET_I       = '0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      estimate_load,
  input  logic signed [COEF_W-1:0]  estimate_next_i,
  input  logic signed [COEF_W-1:0]  estimate_next_q,
  input  logic signed [DEROT_W-1:0] sample_i,
  input  logic signed [DEROT_W-1:0] sample_q,
  output logic signed [COEF_W+DEROT_W:0] product_i,
  output logic signed [COEF_W+DEROT_W:0] product_q
);

  localparam int PRODUCT_W = COEF_W + DEROT_W;

  (* keep *) logic signed [COEF_W-1:0] estimate_i;
  (* keep *) logic signed [COEF_W-1:0] estimate_q;
  logic signed [PRODUCT_W-1:0] wi_ri;
  logic signed [PRODUCT_W-1:0] wq_rq;
  logic signed [PRODUCT_W-1:0] wi_rq;
  logic signed [PRODUCT_W-1:0] wq_ri;

  // load the copy with the master
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_i <= RESET_I;
      estimate_q <= '0;
    end else if (estimate_load) begin
      estimate_i <= estimate_next_i;
      estimate_q <= estimate_next_q;
    end
  end

  // form the real products (stage 5)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wi_ri <= '0;
      wq_rq <= '0;
      wi_rq <= '0;
      wq_ri <= '0;
    end else begin
      wi_ri <= PRODUCT_W'(estimate_i) * PRODUCT_W'(sample_i);
      wq_rq <= PRODUCT_W'(estimate_q) * PRODUCT_W'(sample_q);
      wi_rq <= PRODUCT_W'(estimate_i) * PRODUCT_W'(sample_q);
      wq_ri <= PRODUCT_W'(estimate_q) * PRODUCT_W'(sample_i);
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
