// Top reset synchronizers

module top_reset (
  input  logic rx_rst_n,
  input  logic host_rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic rx_clk_f,
  input  logic rx_clk_h,
  input  logic core_clk,
  input  logic host_clk,
  input  logic ring_clk,
  output logic rx_f_rst_n,
  output logic rx_h_rst_n,
  output logic core_rst_n,
  output logic host_rst_n_sync,
  output logic ring_rst_n_sync,
  output logic rate_clear,
  output logic xing_core_rst_n,
  output logic xing_host_rst_n
);

  logic rx_ring_rst_n;
  logic host_core_rst_n;
  logic core_host_rst_n;
  logic host_return_rst_n;

  // synchronize each reset in its own domains
  reset_sync u_rx_f_sync (
    .clk       (rx_clk_f),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_f_rst_n)
  );

  reset_sync u_rx_h_sync (
    .clk       (rx_clk_h),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_h_rst_n)
  );

  reset_sync u_core_sync (
    .clk       (core_clk),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_host_sync (
    .clk       (host_clk),
    .arst_n    (host_rst_n),
    .test_mode (test_mode),
    .rst_n     (host_rst_n_sync)
  );

  reset_sync u_ring_sync (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n_sync)
  );

  // clear the rate select only while both resets are asserted
  reset_sync u_rx_ring_sync (
    .clk       (ring_clk),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_ring_rst_n)
  );

  assign rate_clear = !rx_ring_rst_n & !ring_rst_n_sync;

  // Each side of the SRAM crossing also takes the other side's synchronized reset, so both pointer
  // sets are released only after the later of the two resets has ended in its own domain. The host
  // side also waits for the host reset to return from core_clk, because the core side clears its pointers
  // only at core_clk edges, and a rate switch can pause core_clk for the whole of a short host reset.
  reset_sync u_host_core_sync (
    .clk       (core_clk),
    .arst_n    (host_rst_n_sync),
    .test_mode (test_mode),
    .rst_n     (host_core_rst_n)
  );

  reset_sync u_core_host_sync (
    .clk       (host_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_host_rst_n)
  );

  reset_sync u_host_return_sync (
    .clk       (host_clk),
    .arst_n    (host_core_rst_n),
    .test_mode (test_mode),
    .rst_n     (host_return_rst_n)
  );

  assign xing_core_rst_n = core_rst_n & host_core_rst_n;
  assign xing_host_rst_n = host_rst_n_sync & core_host_rst_n & host_return_rst_n;

endmodule
