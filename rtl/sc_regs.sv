// Partition register bank

module sc_regs
  import ptd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     acc_req,
  input  logic                     acc_write,
  input  logic [5:0]               acc_addr,
  input  logic [15:0]              acc_wdata,
  output logic                     acc_ack,
  output logic [15:0]              acc_rdata,
  output logic                     acc_error,
  output logic                     lms_freeze,
  output logic                     cpr_freeze,
  output logic                     ted_freeze,
  output logic [3:0]               mu,
  output logic [3:0]               cpr_kp,
  output logic [4:0]               cpr_ki,
  output logic [3:0]               ted_kp,
  output logic [4:0]               ted_ki,
  input  logic                     acq,
  input  logic                     ph,
  input  logic signed [COEF_W-1:0] w1_i,
  input  logic signed [COEF_W-1:0] w1_q,
  input  logic signed [COEF_W-1:0] w2_i,
  input  logic signed [COEF_W-1:0] w2_q,
  input  logic [15:0]              phase_high,
  input  logic [15:0]              freq_high,
  input  logic signed [TED_W-1:0]  ted_error
);

  logic        request;
  logic        access;
  logic        write_control;
  logic        write_mu;
  logic        write_cpr_gain;
  logic        write_ted_gain;
  logic        control_clk;
  logic        mu_clk;
  logic        cpr_gain_clk;
  logic        ted_gain_clk;
  logic [15:0] read_data;
  logic        read_error;

  // bring the request into core_clk
  cdc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acc_req),
    .q     (request)
  );

  // The acknowledge follows the synchronized request, so a request that is high
  // and not yet acknowledged is the rising edge that performs the access.
  assign access = request & ~acc_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_ack <= 1'b0;
    end else begin
      acc_ack <= request;
    end
  end

  // decode the writes
  assign write_control  = access & acc_write & (acc_addr == REG_CONTROL);
  assign write_mu       = access & acc_write & (acc_addr == REG_MU);
  assign write_cpr_gain = access & acc_write & (acc_addr == REG_CPR_GAIN);
  assign write_ted_gain = access & acc_write & (acc_addr == REG_TED_GAIN);

  // Each gate also opens during reset, because the defaults load through the synchronous reset.
  clock_gate u_control_gate (
    .clk     (clk),
    .enable  (write_control | ~rst_n),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  clock_gate u_mu_gate (
    .clk     (clk),
    .enable  (write_mu | ~rst_n),
    .scan_en (scan_en),
    .gclk    (mu_clk)
  );

  clock_gate u_cpr_gain_gate (
    .clk     (clk),
    .enable  (write_cpr_gain | ~rst_n),
    .scan_en (scan_en),
    .gclk    (cpr_gain_clk)
  );

  clock_gate u_ted_gain_gate (
    .clk     (clk),
    .enable  (write_ted_gain | ~rst_n),
    .scan_en (scan_en),
    .gclk    (ted_gain_clk)
  );

  // load the control bits
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      lms_freeze <= 1'b0;
      cpr_freeze <= 1'b0;
      ted_freeze <= 1'b0;
    end else begin
      lms_freeze <= acc_wdata[0];
      cpr_freeze <= acc_wdata[1];
      ted_freeze <= acc_wdata[2];
    end
  end

  // load the step size
  always_ff @(posedge mu_clk) begin
    if (!rst_n) begin
      mu <= MU_DEFAULT;
    end else begin
      mu <= acc_wdata[3:0];
    end
  end

  // load the phase loop gains
  always_ff @(posedge cpr_gain_clk) begin
    if (!rst_n) begin
      cpr_kp <= CPR_KP_DEFAULT;
      cpr_ki <= CPR_KI_DEFAULT;
    end else begin
      cpr_kp <= acc_wdata[3:0];
      cpr_ki <= acc_wdata[8:4];
    end
  end

  // load the timing loop gains
  always_ff @(posedge ted_gain_clk) begin
    if (!rst_n) begin
      ted_kp <= TED_KP_DEFAULT;
      ted_ki <= TED_KI_DEFAULT;
    end else begin
      ted_kp <= acc_wdata[3:0];
      ted_ki <= acc_wdata[8:4];
    end
  end

  // select the read value
  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    case (acc_addr)
      REG_ID:       read_data = {8'hD5, 4'h0, 4'(LMS_INTERVAL)};
      REG_CONTROL:  read_data = {13'd0, ted_freeze, cpr_freeze, lms_freeze};
      REG_MU:       read_data = {12'd0, mu};
      REG_CPR_GAIN: read_data = {7'd0, cpr_ki, cpr_kp};
      REG_TED_GAIN: read_data = {7'd0, ted_ki, ted_kp};
      REG_STATUS:   read_data = {14'd0, ph, acq};
      REG_W1_I:     read_data = 16'(w1_i);
      REG_W1_Q:     read_data = 16'(w1_q);
      REG_W2_I:     read_data = 16'(w2_i);
      REG_W2_Q:     read_data = 16'(w2_q);
      REG_PHASE:    read_data = phase_high;
      REG_FREQ:     read_data = freq_high;
      REG_TED:      read_data = 16'(ted_error);
      default:      read_error = 1'b1;
    endcase
  end

  // hold the answer until the next access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_rdata <= '0;
      acc_error <= 1'b0;
    end else if (access) begin
      acc_rdata <= read_data;
      acc_error <= read_error;
    end
  end

  // check that the ring node holds the access
  // The address, direction and data come from the node's buffer without a synchronizer, so they must
  // stand still from the request until the acknowledge falls, whatever the ring does meanwhile.
  access_hold: assert property (@(posedge clk) disable iff (!rst_n)
    (request | acc_ack) && $past(request | acc_ack) |-> $stable({acc_write, acc_addr, acc_wdata}));

endmodule
