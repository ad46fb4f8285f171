// Buffer read side and pointer crossings

module top_readout
  import ptd_pkg::*;
(
  input  logic                              host_clk,
  input  logic                              host_rst_n,
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic [3:0][SRAM_ADDR_W:0]         write_gray,
  output logic [SRAM_ADDR_W:0]              read_pointer,
  input  logic                              read_enable,
  output logic                              read_ready,
  output logic                              ren,
  output logic [SRAM_ADDR_W-1:0]            raddr
);

  localparam int PTR_W = SRAM_ADDR_W + 1;

  logic [3:0][PTR_W-1:0] write_sync;
  logic [3:0][PTR_W-1:0] written_q;
  logic [3:0]            pair_written;
  logic [PTR_W-1:0]      address_q;
  logic [PTR_W-1:0]      read_gray_q;
  logic [PTR_W-1:0]      read_sync;
  logic [PTR_W-1:0]      read_binary;
  logic [PTR_W-1:0]      read_pointer_q;

  // cross the write pointers into host_clk
  for (genvar k = 0; k < 4; k++) begin : g_writer
    logic [PTR_W-1:0] write_binary;
    logic [PTR_W-1:0] distance;

    cdc_sync #(
      .WIDTH (PTR_W)
    ) u_write_sync (
      .clk   (host_clk),
      .rst_n (host_rst_n),
      .d     (write_gray[k]),
      .q     (write_sync[k])
    );

    // decode Gray, each binary bit is the parity of the bits above it
    for (genvar i = 0; i < PTR_W; i++) begin : g_bit
      assign write_binary[i] = ^write_sync[k][PTR_W-1:i];
    end

    always_ff @(posedge host_clk) begin
      if (!host_rst_n) begin
        written_q[k] <= '0;
      end else begin
        written_q[k] <= write_binary;
      end
    end

    // check that both words of the next pair are written
    assign distance        = written_q[k] - address_q;
    assign pair_written[k] = (distance >= PTR_W'(2));
  end

  // An odd address completes a pair whose even word was already checked.
  assign read_ready = host_rst_n & (address_q[0] | (&pair_written));

  // step the read address
  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      address_q <= '0;
    end else if (ren) begin
      address_q <= address_q + 1'b1;
    end
  end

  assign ren   = read_enable & host_rst_n;
  assign raddr = address_q[SRAM_ADDR_W-1:0];

  // The Gray copy follows the address by one cycle, so a word is freed only after its read edge.
  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      read_gray_q <= '0;
    end else begin
      read_gray_q <= address_q ^ (address_q >> 1);
    end
  end

  // cross the read pointer back into core_clk
  cdc_sync #(
    .WIDTH (PTR_W)
  ) u_read_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_gray_q),
    .q     (read_sync)
  );

  for (genvar i = 0; i < PTR_W; i++) begin : g_read_bit
    assign read_binary[i] = ^read_sync[PTR_W-1:i];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer_q <= '0;
    end else begin
      read_pointer_q <= read_binary;
    end
  end

  assign read_pointer = read_pointer_q;

endmodule
