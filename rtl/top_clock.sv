// Core clock rate mux and test mux

module top_clock (
  input  logic rx_clk_f,
  input  logic rx_clk_h,
  input  logic host_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rx_f_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rx_h_rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic rate_half_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic core_clk,
  output logic rx_f_clk_tree,
  output logic rx_h_clk_tree,
  output logic host_clk_tree,
  output logic ring_clk_tree,
  output logic sel_half,
  output logic [3:0] rate_pause
);

  // The rx_clk_f side owns the switch. It stops its own clock, then grants rx_clk_h, and withdraws the
  // grant only after rx_clk_h has shown that it runs, so a request that turns back in mid-switch
  // cannot enable both clocks. The rx_clk_h registers only follow the grant and need no reset.
  // scan_en is not used because the test mux selects scan_clk in test mode.

  logic half_request;
  logic half_grant;
  logic half_grant_sync;
  logic enable_full;
  logic enable_half;
  logic half_enabled_fall;
  logic half_enabled_sync;
  logic full_enabled_sync;
  logic rate_clk;
  logic functional_mode;

  // bring the request into rx_clk_f
  cdc_sync u_request_sync (
    .clk   (rx_f_clk_tree),
    .rst_n (1'b1),
    .d     (rate_half_req),
    .q     (half_request)
  );

  // see the half-rate enable from rx_clk_f
  // The enable changes on a falling edge of rx_clk_h, which falls with a rising edge of rx_clk_f, so it
  // is taken on the falling edge of rx_clk_f first. Half a period from the change on either side, it
  // is seen at the same edge for any small skew between the receive clocks, and the pause count is exact.
  always_ff @(negedge rx_f_clk_tree) begin
    half_enabled_fall <= enable_half;
  end

  cdc_sync u_half_enabled_sync (
    .clk   (rx_f_clk_tree),
    .rst_n (1'b1),
    .d     (half_enabled_fall),
    .q     (half_enabled_sync)
  );

  // Grant rx_clk_h once the full-rate enable is low. The reset value is the request itself, so a
  // receive reset alone keeps the rate in effect, and the joint reset reaches full rate through the
  // cleared request.
  always_ff @(posedge rx_f_clk_tree) begin
    if (!rx_f_rst_n) begin
      half_grant <= half_request;
    end else if (half_grant) begin
      half_grant <= half_request | !half_enabled_sync;
    end else begin
      half_grant <= half_request & !enable_full;
    end
  end

  // switch the full-rate enable while rx_clk_f is low
  always_ff @(negedge rx_f_clk_tree) begin
    enable_full <= !half_request & !half_grant & !half_enabled_sync;
  end

  // bring the grant and the full-rate enable into rx_clk_h
  cdc_sync u_grant_sync (
    .clk   (rx_h_clk_tree),
    .rst_n (1'b1),
    .d     (half_grant),
    .q     (half_grant_sync)
  );

  cdc_sync u_full_enabled_sync (
    .clk   (rx_h_clk_tree),
    .rst_n (1'b1),
    .d     (enable_full),
    .q     (full_enabled_sync)
  );

  // switch the half-rate enable while rx_clk_h is low
  always_ff @(negedge rx_h_clk_tree) begin
    enable_half <= half_grant_sync & !full_enabled_sync;
  end

  assign sel_half = enable_half;

  // Count the pause of core_clk in rx_clk_f cycles for the carrier loops. Into half rate the count runs
  // from the grant until the half-rate enable is seen, which equals the pause. Out of half rate the
  // stop of rx_clk_h is seen only through its synchronizer, which always takes it at the same edge, so
  // the pause is four cycles. The count is set while rx_clk_f drives core_clk and needs no reset.
  always_ff @(posedge rx_f_clk_tree) begin
    if (enable_full) begin
      rate_pause <= 4'd4;
    end else if (!half_enabled_sync) begin
      rate_pause <= half_grant ? rate_pause + 1'b1 : 4'd0;
    end
  end

  // select the rate
  clock_mux u_rate_mux (
    .clk0    (rx_clk_f),
    .clk1    (rx_clk_h),
    .enable0 (enable_full),
    .enable1 (enable_half),
    .clk_out (rate_clk)
  );

  // select scan_clk in test mode
  assign functional_mode = !test_mode;

  clock_mux u_test_mux (
    .clk0    (rate_clk),
    .clk1    (scan_clk),
    .enable0 (functional_mode),
    .enable1 (test_mode),
    .clk_out (core_clk)
  );

  // Every other clock gets its own test mux, so that scan_clk shifts every register.
  clock_mux u_rx_f_test_mux (
    .clk0    (rx_clk_f),
    .clk1    (scan_clk),
    .enable0 (functional_mode),
    .enable1 (test_mode),
    .clk_out (rx_f_clk_tree)
  );

  clock_mux u_rx_h_test_mux (
    .clk0    (rx_clk_h),
    .clk1    (scan_clk),
    .enable0 (functional_mode),
    .enable1 (test_mode),
    .clk_out (rx_h_clk_tree)
  );

  clock_mux u_host_test_mux (
    .clk0    (host_clk),
    .clk1    (scan_clk),
    .enable0 (functional_mode),
    .enable1 (test_mode),
    .clk_out (host_clk_tree)
  );

  clock_mux u_ring_test_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .enable0 (functional_mode),
    .enable1 (test_mode),
    .clk_out (ring_clk_tree)
  );

endmodule
