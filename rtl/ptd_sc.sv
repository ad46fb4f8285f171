// Subcarrier partition

module ptd_sc
  import ptd_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 rate_half,
  input  logic [RX_WORD_W-1:0] rx_sample,
  output logic [TED_W-1:0]     ted_error,
  output logic [4*SYM_W-1:0]   sc_sym,
  output logic                 sc_sym_valid,
  output logic                 sc_sym_sof,
  input  logic                 ring_in_valid,
  input  logic [RING_W-1:0]    ring_in_data,
  output logic                 ring_in_ready,
  output logic                 ring_out_valid,
  output logic [RING_W-1:0]    ring_out_data,
  input  logic                 ring_out_ready,
  input  logic                 scan_en,
  input  logic                 scan_in_core,
  input  logic                 scan_in_ring,
  output logic                 scan_out_core,
  output logic                 scan_out_ring
);

  logic [RX_WORD_W-1:0]       in_q;
  logic signed [SAMPLE_W-1:0] p_r1_i;
  logic signed [SAMPLE_W-1:0] p_r1_q;
  logic signed [SAMPLE_W-1:0] p_r2_i;
  logic signed [SAMPLE_W-1:0] p_r2_q;
  logic                       p_valid;
  logic                       p_sof;
  logic                       acq;
  logic                       ph;
  logic                       pair_odd;
  logic signed [TRIG_W-1:0]   c1;
  logic signed [TRIG_W-1:0]   s1;
  logic signed [TRIG_W-1:0]   c2;
  logic signed [TRIG_W-1:0]   s2;
  logic signed [DEROT_W-1:0]  d_r1_i;
  logic signed [DEROT_W-1:0]  d_r1_q;
  logic signed [DEROT_W-1:0]  d_r2_i;
  logic signed [DEROT_W-1:0]  d_r2_q;
  logic signed [DEROT_W-1:0]  d_r1_i_next;
  logic signed [DEROT_W-1:0]  d_r1_q_next;
  logic signed [DEROT_W-1:0]  d_r2_i_next;
  logic signed [DEROT_W-1:0]  d_r2_q_next;
  logic                       d_valid;
  logic                       d_sof;
  logic signed [SYM_W-1:0]    y1_i;
  logic signed [SYM_W-1:0]    y1_q;
  logic signed [SYM_W-1:0]    y2_i;
  logic signed [SYM_W-1:0]    y2_q;
  logic                       y_valid;
  logic                       y_sof;
  logic signed [DEROT_W-1:0]  r1_7_i;
  logic signed [DEROT_W-1:0]  r1_7_q;
  logic signed [DEROT_W-1:0]  r2_7_i;
  logic signed [DEROT_W-1:0]  r2_7_q;
  logic signed [2:0]          dec1_i;
  logic signed [2:0]          dec1_q;
  logic signed [2:0]          dec2_i;
  logic signed [2:0]          dec2_q;
  logic signed [ERR_W-1:0]    e1_next_i;
  logic signed [ERR_W-1:0]    e1_next_q;
  logic signed [ERR_W-1:0]    e2_next_i;
  logic signed [ERR_W-1:0]    e2_next_q;
  logic signed [DEROT_W-1:0]  r1_8_i;
  logic signed [DEROT_W-1:0]  r1_8_q;
  logic signed [DEROT_W-1:0]  r2_8_i;
  logic signed [DEROT_W-1:0]  r2_8_q;
  logic                       estimate_load;
  logic signed [WACC_W:0]     w1_step_i;
  logic signed [WACC_W:0]     w1_step_q;
  logic signed [WACC_W:0]     w2_step_i;
  logic signed [WACC_W:0]     w2_step_q;
  logic signed [COEF_W-1:0]   w1_i;
  logic signed [COEF_W-1:0]   w1_q;
  logic signed [COEF_W-1:0]   w2_i;
  logic signed [COEF_W-1:0]   w2_q;
  logic signed [15:0]         rh1_i_next;
  logic signed [15:0]         rh1_q_next;
  logic signed [15:0]         rh2_i_next;
  logic signed [15:0]         rh2_q_next;
  logic [15:0]                phase_high;
  logic [15:0]                freq_high;
  logic                       lms_freeze;
  logic                       cpr_freeze;
  logic                       ted_freeze;
  logic [3:0]                 mu;
  logic [3:0]                 cpr_kp;
  logic [4:0]                 cpr_ki;
  logic [3:0]                 ted_kp;
  logic [4:0]                 ted_ki;
  logic                       acc_req;
  logic                       acc_write;
  logic [5:0]                 acc_addr;
  logic [15:0]                acc_wdata;
  logic                       acc_ack;
  logic                       acc_ack_ring;
  logic [15:0]                acc_rdata;
  logic                       acc_error;
  logic                       core_running;
  logic [2:0]                 blocked_q;
  logic                       local_blocked;

  // capture the samples (stage 1)
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_q <= '0;
    end else begin
      in_q <= rx_sample;
    end
  end

  sc_pair_align u_pair_align (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rate_half (rate_half),
    .in_q      (in_q),
    .p_r1_i    (p_r1_i),
    .p_r1_q    (p_r1_q),
    .p_r2_i    (p_r2_i),
    .p_r2_q    (p_r2_q),
    .p_valid   (p_valid),
    .p_sof     (p_sof),
    .acq       (acq),
    .ph        (ph),
    .pair_odd  (pair_odd)
  );

  sc_derotate u_derotate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .p_r1_i      (p_r1_i),
    .p_r1_q      (p_r1_q),
    .p_r2_i      (p_r2_i),
    .p_r2_q      (p_r2_q),
    .p_valid     (p_valid),
    .p_sof       (p_sof),
    .c1          (c1),
    .s1          (s1),
    .c2          (c2),
    .s2          (s2),
    .d_r1_i      (d_r1_i),
    .d_r1_q      (d_r1_q),
    .d_r2_i      (d_r2_i),
    .d_r2_q      (d_r2_q),
    .d_r1_i_next (d_r1_i_next),
    .d_r1_q_next (d_r1_q_next),
    .d_r2_i_next (d_r2_i_next),
    .d_r2_q_next (d_r2_q_next),
    .d_valid     (d_valid),
    .d_sof       (d_sof)
  );

  sc_combiner u_combiner (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .d_r1_i        (d_r1_i),
    .d_r1_q        (d_r1_q),
    .d_r2_i        (d_r2_i),
    .d_r2_q        (d_r2_q),
    .d_r1_i_next   (d_r1_i_next),
    .d_r1_q_next   (d_r1_q_next),
    .d_r2_i_next   (d_r2_i_next),
    .d_r2_q_next   (d_r2_q_next),
    .d_valid       (d_valid),
    .d_sof         (d_sof),
    .estimate_load (estimate_load),
    .w1_step_i     (w1_step_i),
    .w1_step_q     (w1_step_q),
    .w2_step_i     (w2_step_i),
    .w2_step_q     (w2_step_q),
    .y1_i          (y1_i),
    .y1_q          (y1_q),
    .y2_i          (y2_i),
    .y2_q          (y2_q),
    .y_valid       (y_valid),
    .y_sof         (y_sof),
    .r1_7_i        (r1_7_i),
    .r1_7_q        (r1_7_q),
    .r2_7_i        (r2_7_i),
    .r2_7_q        (r2_7_q)
  );

  sc_slicer u_slicer (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .y1_i      (y1_i),
    .y1_q      (y1_q),
    .y2_i      (y2_i),
    .y2_q      (y2_q),
    .y_valid   (y_valid),
    .y_sof     (y_sof),
    .r1_7_i    (r1_7_i),
    .r1_7_q    (r1_7_q),
    .r2_7_i    (r2_7_i),
    .r2_7_q    (r2_7_q),
    .sym       (sc_sym),
    .sym_valid (sc_sym_valid),
    .sym_sof   (sc_sym_sof),
    .dec1_i    (dec1_i),
    .dec1_q    (dec1_q),
    .dec2_i    (dec2_i),
    .dec2_q    (dec2_q),
    .e1_next_i (e1_next_i),
    .e1_next_q (e1_next_q),
    .e2_next_i (e2_next_i),
    .e2_next_q (e2_next_q),
    .r1_8_i    (r1_8_i),
    .r1_8_q    (r1_8_q),
    .r2_8_i    (r2_8_i),
    .r2_8_q    (r2_8_q)
  );

  sc_lms u_lms (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .valid_8       (sc_sym_valid),
    .r1_7_i        (r1_7_i),
    .r1_7_q        (r1_7_q),
    .r2_7_i        (r2_7_i),
    .r2_7_q        (r2_7_q),
    .e1_next_i     (e1_next_i),
    .e1_next_q     (e1_next_q),
    .e2_next_i     (e2_next_i),
    .e2_next_q     (e2_next_q),
    .mu            (mu),
    .lms_freeze    (lms_freeze),
    .estimate_load (estimate_load),
    .w1_step_i     (w1_step_i),
    .w1_step_q     (w1_step_q),
    .w2_step_i     (w2_step_i),
    .w2_step_q     (w2_step_q),
    .w1_i          (w1_i),
    .w1_q          (w1_q),
    .w2_i          (w2_i),
    .w2_q          (w2_q)
  );

  sc_cpr u_cpr (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rate_half  (rate_half),
    .valid_8    (sc_sym_valid),
    .dec1_i     (dec1_i),
    .dec1_q     (dec1_q),
    .dec2_i     (dec2_i),
    .dec2_q     (dec2_q),
    .r1_8_i     (r1_8_i),
    .r1_8_q     (r1_8_q),
    .r2_8_i     (r2_8_i),
    .r2_8_q     (r2_8_q),
    .w1_i       (w1_i),
    .w1_q       (w1_q),
    .w2_i       (w2_i),
    .w2_q       (w2_q),
    .cpr_kp     (cpr_kp),
    .cpr_ki     (cpr_ki),
    .cpr_freeze (cpr_freeze),
    .pair_odd   (pair_odd),
    .rh1_i_next (rh1_i_next),
    .rh1_q_next (rh1_q_next),
    .rh2_i_next (rh2_i_next),
    .rh2_q_next (rh2_q_next),
    .c1         (c1),
    .s1         (s1),
    .c2         (c2),
    .s2         (s2),
    .phase_high (phase_high),
    .freq_high  (freq_high)
  );

  // The loop filter register of the detector drives ted_error directly, to keep the timing loop at 12 registers.
  sc_ted u_ted (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .valid_8    (sc_sym_valid),
    .rh1_i_next (rh1_i_next),
    .rh1_q_next (rh1_q_next),
    .rh2_i_next (rh2_i_next),
    .rh2_q_next (rh2_q_next),
    .r1_8_i     (r1_8_i),
    .r1_8_q     (r1_8_q),
    .r2_8_i     (r2_8_i),
    .r2_8_q     (r2_8_q),
    .ted_kp     (ted_kp),
    .ted_ki     (ted_ki),
    .ted_freeze (ted_freeze),
    .ted_error  (ted_error)
  );

  sc_regs u_regs (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .acc_req    (acc_req),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_ack    (acc_ack),
    .acc_rdata  (acc_rdata),
    .acc_error  (acc_error),
    .lms_freeze (lms_freeze),
    .cpr_freeze (cpr_freeze),
    .ted_freeze (ted_freeze),
    .mu         (mu),
    .cpr_kp     (cpr_kp),
    .cpr_ki     (cpr_ki),
    .ted_kp     (ted_kp),
    .ted_ki     (ted_ki),
    .acq        (acq),
    .ph         (ph),
    .w1_i       (w1_i),
    .w1_q       (w1_q),
    .w2_i       (w2_i),
    .w2_q       (w2_q),
    .phase_high (phase_high),
    .freq_high  (freq_high),
    .ted_error  (ted_error)
  );

  // see the core reset in ring_clk
  // A ring reset alone leaves the core running, so the synchronizer resets to the running state.
  cdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // block the node for three ring cycles after the core reset ends
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      blocked_q <= '0;
    end else begin
      blocked_q <= {blocked_q[1:0], ~core_running};
    end
  end

  assign local_blocked = ~core_running | (|blocked_q);

  // bring the acknowledge into ring_clk
  cdc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acc_ack),
    .q     (acc_ack_ring)
  );

  ring_node u_ring_node (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .in_ready      (ring_in_ready),
    .out_valid     (ring_out_valid),
    .out_data      (ring_out_data),
    .out_ready     (ring_out_ready),
    .local_blocked (local_blocked),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack_ring),
    .acc_rdata     (acc_rdata),
    .acc_error     (acc_error)
  );

  // tie off the scan outputs until the chains are stitched
  assign scan_out_core = 1'b0;
  assign scan_out_ring = 1'b0;

endmodule
