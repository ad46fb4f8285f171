// Alamouti combiner

module sc_combiner
  import ptd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic signed [DEROT_W-1:0] d_r1_i,
  input  logic signed [DEROT_W-1:0] d_r1_q,
  input  logic signed [DEROT_W-1:0] d_r2_i,
  input  logic signed [DEROT_W-1:0] d_r2_q,
  input  logic signed [DEROT_W-1:0] d_r1_i_next,
  input  logic signed [DEROT_W-1:0] d_r1_q_next,
  input  logic signed [DEROT_W-1:0] d_r2_i_next,
  input  logic signed [DEROT_W-1:0] d_r2_q_next,
  input  logic                      d_valid,
  input  logic                      d_sof,
  input  logic                      estimate_load,
  input  logic signed [WACC_W:0]    w1_step_i,
  input  logic signed [WACC_W:0]    w1_step_q,
  input  logic signed [WACC_W:0]    w2_step_i,
  input  logic signed [WACC_W:0]    w2_step_q,
  output logic signed [SYM_W-1:0]   y1_i,
  output logic signed [SYM_W-1:0]   y1_q,
  output logic signed [SYM_W-1:0]   y2_i,
  output logic signed [SYM_W-1:0]   y2_q,
  output logic                      y_valid,
  output logic                      y_sof,
  output logic signed [DEROT_W-1:0] r1_7_i,
  output logic signed [DEROT_W-1:0] r1_7_q,
  output logic signed [DEROT_W-1:0] r2_7_i,
  output logic signed [DEROT_W-1:0] r2_7_q
);

  localparam int PRODUCT_W = COEF_W + DEROT_W + 1;
  localparam int SUM_W     = PRODUCT_W + 1;
  localparam int SCALED_W  = SUM_W - 9;

  logic signed [PRODUCT_W-1:0] a_i;
  logic signed [PRODUCT_W-1:0] a_q;
  logic signed [PRODUCT_W-1:0] b_i;
  logic signed [PRODUCT_W-1:0] b_q;
  logic signed [PRODUCT_W-1:0] c_i;
  logic signed [PRODUCT_W-1:0] c_q;
  logic signed [PRODUCT_W-1:0] d_i;
  logic signed [PRODUCT_W-1:0] d_q;
  logic signed [SUM_W-1:0]     y1_i_sum;
  logic signed [SUM_W-1:0]     y1_q_sum;
  logic signed [SUM_W-1:0]     y2_i_sum;
  logic signed [SUM_W-1:0]     y2_q_sum;
  logic [1:0]                  valid_q;
  logic [1:0]                  sof_q;
  logic signed [DEROT_W-1:0]   r1_i_q [2];
  logic signed [DEROT_W-1:0]   r1_q_q [2];
  logic signed [DEROT_W-1:0]   r2_i_q [2];
  logic signed [DEROT_W-1:0]   r2_q_q [2];

  function automatic logic signed [SYM_W-1:0] saturate(input logic signed [SCALED_W-1:0] value);
    if (value[SCALED_W-1:SYM_W-1] == {(SCALED_W-SYM_W+1){value[SCALED_W-1]}}) begin
      return value[SYM_W-1:0];
    end
    return {value[SCALED_W-1], {(SYM_W-1){~value[SCALED_W-1]}}};
  endfunction

  // multiply conj(w1) r1
  sc_cmult #(
    .CONJ_ESTIMATE (1'b1),
    .RESET_I       (WACC_W'(1024 << WACC_FRAC))
  ) u_cmult_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .estimate_load   (estimate_load),
    .step_i          (w1_step_i),
    .step_q          (w1_step_q),
    .sample_i_next   (d_r1_i_next),
    .sample_q_next   (d_r1_q_next),
    .product_i       (a_i),
    .product_q       (a_q)
  );

  // multiply w2 conj(r2)
  sc_cmult #(
    .CONJ_ESTIMATE (1'b0),
    .RESET_I       (WACC_W'(0))
  ) u_cmult_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .estimate_load   (estimate_load),
    .step_i          (w2_step_i),
    .step_q          (w2_step_q),
    .sample_i_next   (d_r2_i_next),
    .sample_q_next   (d_r2_q_next),
    .product_i       (b_i),
    .product_q       (b_q)
  );

  // multiply conj(w2) r1
  sc_cmult #(
    .CONJ_ESTIMATE (1'b1),
    .RESET_I       (WACC_W'(0))
  ) u_cmult_c (
    .clk             (clk),
    .rst_n           (rst_n),
    .estimate_load   (estimate_load),
    .step_i          (w2_step_i),
    .step_q          (w2_step_q),
    .sample_i_next   (d_r1_i_next),
    .sample_q_next   (d_r1_q_next),
    .product_i       (c_i),
    .product_q       (c_q)
  );

  // multiply w1 conj(r2)
  sc_cmult #(
    .CONJ_ESTIMATE (1'b0),
    .RESET_I       (WACC_W'(1024 << WACC_FRAC))
  ) u_cmult_d (
    .clk             (clk),
    .rst_n           (rst_n),
    .estimate_load   (estimate_load),
    .step_i          (w1_step_i),
    .step_q          (w1_step_q),
    .sample_i_next   (d_r2_i_next),
    .sample_q_next   (d_r2_q_next),
    .product_i       (d_i),
    .product_q       (d_q)
  );

  // delay the pair and its flags through stages 5 and 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= '0;
      sof_q     <= '0;
      r1_i_q[0] <= '0;
      r1_q_q[0] <= '0;
      r2_i_q[0] <= '0;
      r2_q_q[0] <= '0;
      r1_i_q[1] <= '0;
      r1_q_q[1] <= '0;
      r2_i_q[1] <= '0;
      r2_q_q[1] <= '0;
    end else begin
      valid_q   <= {valid_q[0], d_valid};
      sof_q     <= {sof_q[0], d_sof};
      r1_i_q[0] <= d_r1_i;
      r1_q_q[0] <= d_r1_q;
      r2_i_q[0] <= d_r2_i;
      r2_q_q[0] <= d_r2_q;
      r1_i_q[1] <= r1_i_q[0];
      r1_q_q[1] <= r1_q_q[0];
      r2_i_q[1] <= r2_i_q[0];
      r2_q_q[1] <= r2_q_q[0];
    end
  end

  // combine the products
  assign y1_i_sum = SUM_W'(a_i) + SUM_W'(b_i);
  assign y1_q_sum = SUM_W'(a_q) + SUM_W'(b_q);
  assign y2_i_sum = SUM_W'(c_i) - SUM_W'(d_i);
  assign y2_q_sum = SUM_W'(c_q) - SUM_W'(d_q);

  // scale by 1/512 and saturate (stage 7)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y1_i    <= '0;
      y1_q    <= '0;
      y2_i    <= '0;
      y2_q    <= '0;
      y_valid <= 1'b0;
      y_sof   <= 1'b0;
      r1_7_i  <= '0;
      r1_7_q  <= '0;
      r2_7_i  <= '0;
      r2_7_q  <= '0;
    end else begin
      y1_i    <= saturate(y1_i_sum[SUM_W-1:9]);
      y1_q    <= saturate(y1_q_sum[SUM_W-1:9]);
      y2_i    <= saturate(y2_i_sum[SUM_W-1:9]);
      y2_q    <= saturate(y2_q_sum[SUM_W-1:9]);
      y_valid <= valid_q[1];
      y_sof   <= sof_q[1];
      r1_7_i  <= r1_i_q[1];
      r1_7_q  <= r1_q_q[1];
      r2_7_i  <= r2_i_q[1];
      r2_7_q  <= r2_q_q[1];
    end
  end

endmodule
