// Pair aligner

module sc_pair_align
  import ptd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rate_half,
  input  logic [RX_WORD_W-1:0]       in_q,
  output logic signed [SAMPLE_W-1:0] p_r1_i,
  output logic signed [SAMPLE_W-1:0] p_r1_q,
  output logic signed [SAMPLE_W-1:0] p_r2_i,
  output logic signed [SAMPLE_W-1:0] p_r2_q,
  output logic                       p_valid,
  output logic                       p_sof,
  output logic                       acq,
  output logic                       ph,
  output logic                       pair_odd
);

  logic [2*SAMPLE_W-1:0] smp0;
  logic [2*SAMPLE_W-1:0] smp1;
  logic                  mk;
  logic                  mk1;
  logic                  mk2;
  logic [2*SAMPLE_W-1:0] hold;
  logic                  sof_pend;
  logic                  start_even;
  logic                  start_odd;
  logic                  use_hold;
  logic [2*SAMPLE_W-1:0] first;
  logic [2*SAMPLE_W-1:0] second;
  logic                  pair_valid;
  logic                  pair_sof;
  logic                  rate_q;
  logic                  resumed_q;

  // split the input word
  assign smp0 = in_q[2*SAMPLE_W-1:0];
  assign smp1 = in_q[4*SAMPLE_W-1:2*SAMPLE_W];
  assign mk   = in_q[RX_WORD_W-1];

  // keep the marker history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mk1 <= 1'b0;
      mk2 <= 1'b0;
    end else begin
      mk1 <= mk;
      mk2 <= mk1;
    end
  end

  // decode the frame start
  assign start_even = mk1 & ~mk2 & ~mk;
  assign start_odd  = mk1 & ~mk2 & mk;

  // pick the pair for this cycle
  assign use_hold   = ph & ~start_even;
  assign first      = use_hold ? hold : smp0;
  assign second     = use_hold ? smp0 : smp1;
  assign pair_valid = start_even | (acq & (~start_odd | ph));
  assign pair_sof   = (start_even | (ph & sof_pend)) & ~(use_hold & resumed_q);
  assign pair_odd   = use_hold;

  // An odd pair formed in the first cycle after a rate switch joins a sample from before the pause to
  // one after it. Its frame began at the old rate, so it never starts a frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_q    <= 1'b0;
      resumed_q <= 1'b0;
    end else begin
      rate_q    <= rate_half;
      resumed_q <= rate_half ^ rate_q;
    end
  end

  // track the pair phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acq      <= 1'b0;
      ph       <= 1'b0;
      sof_pend <= 1'b0;
    end else if (start_even) begin
      acq      <= 1'b1;
      ph       <= 1'b0;
      sof_pend <= 1'b0;
    end else if (start_odd) begin
      acq      <= 1'b1;
      ph       <= 1'b1;
      sof_pend <= 1'b1;
    end else if (ph) begin
      sof_pend <= 1'b0;
    end
  end

  // hold the second sample of an odd cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (start_odd | use_hold) begin
      hold <= smp1;
    end
  end

  // register the pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_r1_i  <= '0;
      p_r1_q  <= '0;
      p_r2_i  <= '0;
      p_r2_q  <= '0;
      p_valid <= 1'b0;
      p_sof   <= 1'b0;
    end else begin
      p_r1_i  <= first[SAMPLE_W-1:0];
      p_r1_q  <= first[2*SAMPLE_W-1:SAMPLE_W];
      p_r2_i  <= second[SAMPLE_W-1:0];
      p_r2_q  <= second[2*SAMPLE_W-1:SAMPLE_W];
      p_valid <= pair_valid;
      p_sof   <= pair_sof;
    end
  end

endmodule
