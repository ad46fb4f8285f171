// Carrier derotation

module sc_derotate
  import ptd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic signed [SAMPLE_W-1:0] p_r1_i,
  input  logic signed [SAMPLE_W-1:0] p_r1_q,
  input  logic signed [SAMPLE_W-1:0] p_r2_i,
  input  logic signed [SAMPLE_W-1:0] p_r2_q,
  input  logic                       p_valid,
  input  logic                       p_sof,
  input  logic signed [TRIG_W-1:0]   c1,
  input  logic signed [TRIG_W-1:0]   s1,
  input  logic signed [TRIG_W-1:0]   c2,
  input  logic signed [TRIG_W-1:0]   s2,
  output logic signed [DEROT_W-1:0]  d_r1_i,
  output logic signed [DEROT_W-1:0]  d_r1_q,
  output logic signed [DEROT_W-1:0]  d_r2_i,
  output logic signed [DEROT_W-1:0]  d_r2_q,
  output logic signed [DEROT_W-1:0]  d_r1_i_next,
  output logic signed [DEROT_W-1:0]  d_r1_q_next,
  output logic signed [DEROT_W-1:0]  d_r2_i_next,
  output logic signed [DEROT_W-1:0]  d_r2_q_next,
  output logic                       d_valid,
  output logic                       d_sof
);

  localparam int PRODUCT_W = SAMPLE_W + TRIG_W;

  logic signed [PRODUCT_W-1:0] r1i_c1_next;
  logic signed [PRODUCT_W-1:0] r1q_s1_next;
  logic signed [PRODUCT_W-1:0] r1q_c1_next;
  logic signed [PRODUCT_W-1:0] r1i_s1_next;
  logic signed [PRODUCT_W-1:0] r2i_c2_next;
  logic signed [PRODUCT_W-1:0] r2q_s2_next;
  logic signed [PRODUCT_W-1:0] r2q_c2_next;
  logic signed [PRODUCT_W-1:0] r2i_s2_next;
  logic signed [PRODUCT_W-1:0] r1i_c1;
  logic signed [PRODUCT_W-1:0] r1q_s1;
  logic signed [PRODUCT_W-1:0] r1q_c1;
  logic signed [PRODUCT_W-1:0] r1i_s1;
  logic signed [PRODUCT_W-1:0] r2i_c2;
  logic signed [PRODUCT_W-1:0] r2q_s2;
  logic signed [PRODUCT_W-1:0] r2q_c2;
  logic signed [PRODUCT_W-1:0] r2i_s2;
  logic                        product_valid;
  logic                        product_sof;
  logic signed [PRODUCT_W:0]   r1_i_sum;
  logic signed [PRODUCT_W:0]   r1_q_sum;
  logic signed [PRODUCT_W:0]   r2_i_sum;
  logic signed [PRODUCT_W:0]   r2_q_sum;

  // multiply by the phase (stage 3)
  sc_multiplier #(
    .TERMS (1),
    .A_W   (TRIG_W),
    .B_W   (SAMPLE_W),
    .SUM_W (PRODUCT_W)
  ) u_r1i_c1 (
    .a      (c1),
    .b      (p_r1_i),
    .negate (1'b0),
    .sum    (r1i_c1_next)
  );

  sc_multiplier #(
    .TERMS (1),
    .A_W   (TRIG_W),
    .B_W   (SAMPLE_W),
    .SUM_W (PRODUCT_W)
  ) u_r1q_s1 (
    .a      (s1),
    .b      (p_r1_q),
    .negate (1'b0),
    .sum    (r1q_s1_next)
  );

  sc_multiplier #(
    .TERMS (1),
    .A_W   (TRIG_W),
    .B_W   (SAMPLE_W),
    .SUM_W (PRODUCT_W)
  ) u_r1q_c1 (
    .a      (c1),
    .b      (p_r1_q),
    .negate (1'b0),
    .sum    (r1q_c1_next)
  );

  sc_multiplier #(
    .TERMS (1),
    .A_W   (TRIG_W),
    .B_W   (SAMPLE_W),
    .SUM_W (PRODUCT_W)
  ) u_r1i_s1 (
    .a      (s1),
    .b      (p_r1_i),
    .negate (1'b0),
    .sum    (r1i_s1_next)
  );

  sc_multiplier #(
    .TERMS (1),
    .A_W   (TRIG_W),
    .B_W   (SAMPLE_W),
    .SUM_W (PRODUCT_W)
  ) u_r2i_c2 (
    .a      (c2),
    .b      (p_r2_i),
    .negate (1'b0),
    .sum    (r2i_c2_next)
  );

  sc_multiplier #(
    .TERMS (1),
    .A_W   (TRIG_W),
    .B_W   (SAMPLE_W),
    .SUM_W (PRODUCT_W)
  ) u_r2q_s2 (
    .a      (s2),
    .b      (p_r2_q),
    .negate (1'b0),
    .sum    (r2q_s2_next)
  );

  sc_multiplier #(
    .TERMS (1),
    .A_W   (TRIG_W),
    .B_W   (SAMPLE_W),
    .SUM_W (PRODUCT_W)
  ) u_r2q_c2 (
    .a      (c2),
    .b      (p_r2_q),
    .negate (1'b0),
    .sum    (r2q_c2_next)
  );

  sc_multiplier #(
    .TERMS (1),
    .A_W   (TRIG_W),
    .B_W   (SAMPLE_W),
    .SUM_W (PRODUCT_W)
  ) u_r2i_s2 (
    .a      (s2),
    .b      (p_r2_i),
    .negate (1'b0),
    .sum    (r2i_s2_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1i_c1        <= '0;
      r1q_s1        <= '0;
      r1q_c1        <= '0;
      r1i_s1        <= '0;
      r2i_c2        <= '0;
      r2q_s2        <= '0;
      r2q_c2        <= '0;
      r2i_s2        <= '0;
      product_valid <= 1'b0;
      product_sof   <= 1'b0;
    end else begin
      r1i_c1        <= r1i_c1_next;
      r1q_s1        <= r1q_s1_next;
      r1q_c1        <= r1q_c1_next;
      r1i_s1        <= r1i_s1_next;
      r2i_c2        <= r2i_c2_next;
      r2q_s2        <= r2q_s2_next;
      r2q_c2        <= r2q_c2_next;
      r2i_s2        <= r2i_s2_next;
      product_valid <= p_valid;
      product_sof   <= p_sof;
    end
  end

  // rotate by the negative phase
  assign r1_i_sum = (PRODUCT_W+1)'(r1i_c1) + (PRODUCT_W+1)'(r1q_s1);
  assign r1_q_sum = (PRODUCT_W+1)'(r1q_c1) - (PRODUCT_W+1)'(r1i_s1);
  assign r2_i_sum = (PRODUCT_W+1)'(r2i_c2) + (PRODUCT_W+1)'(r2q_s2);
  assign r2_q_sum = (PRODUCT_W+1)'(r2q_c2) - (PRODUCT_W+1)'(r2i_s2);

  // scale by 1/64 and register (stage 4)
  assign d_r1_i_next = r1_i_sum[DEROT_W+5:6];
  assign d_r1_q_next = r1_q_sum[DEROT_W+5:6];
  assign d_r2_i_next = r2_i_sum[DEROT_W+5:6];
  assign d_r2_q_next = r2_q_sum[DEROT_W+5:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_r1_i  <= '0;
      d_r1_q  <= '0;
      d_r2_i  <= '0;
      d_r2_q  <= '0;
      d_valid <= 1'b0;
      d_sof   <= 1'b0;
    end else begin
      d_r1_i  <= d_r1_i_next;
      d_r1_q  <= d_r1_q_next;
      d_r2_i  <= d_r2_i_next;
      d_r2_q  <= d_r2_q_next;
      d_valid <= product_valid;
      d_sof   <= product_sof;
    end
  end

endmodule
