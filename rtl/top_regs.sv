// Top register bank

module top_regs
  import ptd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rate_clear,
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [5:0]  acc_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        acc_ack,
  output logic [15:0] acc_rdata,
  output logic        acc_error,
  output logic        rate_half_req,
  input  logic        sel_half,
  input  logic        writers_running,
  input  logic [2:0]  cut_count_gray
);

  localparam logic [15:0] ID_VALUE = 16'hD570;

  logic [1:0]  status_sync;
  logic [2:0]  cut_gray_sync;
  logic [2:0]  cut_binary;
  logic [2:0]  cut_binary_seen;
  logic [2:0]  cut_new;
  logic [16:0] cut_sum;
  logic [15:0] cut_count;
  logic        access;
  logic [15:0] read_data;
  logic        read_only;
  logic        unmapped;

  // synchronize the status inputs
  cdc_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({writers_running, sel_half}),
    .q     (status_sync)
  );

  // Count cut frames from the Gray count of the core clock, which can step twice in one ring cycle.
  // Its synchronizer and the last seen value run through a ring reset, so the cuts made before the
  // reset are not counted again when it ends.
  cdc_sync #(
    .WIDTH (3)
  ) u_cut_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cut_count_gray),
    .q     (cut_gray_sync)
  );

  // convert the Gray count
  always_comb begin
    cut_binary[2] = cut_gray_sync[2];
    cut_binary[1] = cut_binary[2] ^ cut_gray_sync[1];
    cut_binary[0] = cut_binary[1] ^ cut_gray_sync[0];
  end

  always_ff @(posedge clk) begin
    cut_binary_seen <= cut_binary;
  end

  // add the new cuts, saturating
  assign cut_new = cut_binary - cut_binary_seen;
  assign cut_sum = {1'b0, cut_count} + 17'(cut_new);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_count <= '0;
    end else if (cut_sum[16]) begin
      cut_count <= 16'hFFFF;
    end else begin
      cut_count <= cut_sum[15:0];
    end
  end

  // decode the address
  always_comb begin
    read_data = '0;
    read_only = 1'b1;
    unmapped  = 1'b0;
    case (acc_addr)
      TOP_ID: begin
        read_data = ID_VALUE;
      end
      TOP_RATE: begin
        read_data[0] = rate_half_req;
        read_only    = 1'b0;
      end
      TOP_STATUS: begin
        read_data[1:0] = status_sync;
      end
      TOP_CUTS: begin
        read_data = cut_count;
      end
      default: begin
        unmapped = 1'b1;
      end
    endcase
  end

  // answer the four-phase handshake
  assign access = acc_req & !acc_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_ack   <= 1'b0;
      acc_rdata <= '0;
      acc_error <= 1'b0;
    end else if (access) begin
      acc_ack   <= 1'b1;
      acc_rdata <= read_data;
      acc_error <= unmapped | (acc_write & read_only);
    end else if (!acc_req) begin
      acc_ack <= 1'b0;
    end
  end

  // The rate select ignores the ring reset and is cleared only by rate_clear, so a reset of one
  // domain alone never changes the rate of core_clk.
  always_ff @(posedge clk) begin
    if (rate_clear) begin
      rate_half_req <= 1'b0;
    end else if (rst_n && access && acc_write && acc_addr == TOP_RATE) begin
      rate_half_req <= acc_wdata[0];
    end
  end

endmodule
