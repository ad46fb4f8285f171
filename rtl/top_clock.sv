// Core clock rate mux and test mux

module top_clock (
  input  logic rx_clk_f,
  input  logic rx_clk_h,
  input  logic host_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rx_f_rst_n,
  input  logic rx_h_rst_n,
  input  logic rate_half_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic core_clk,
  output logic rx_f_clk_tree,
  output logic rx_h_clk_tree,
  output logic host_clk_tree,
  output logic ring_clk_tree,
  output logic sel_half
);

  // The rx_clk_f side owns the switch. It stops its own clock, then grants rx_clk_h, and withdraws the
  // grant only after rx_clk_h has shown that it runs, so a request that turns back in mid-switch
  // cannot enable both clocks. rx_clk_h rises with every second rising edge of rx_clk_f, and every
  // signal between the two clocks changes on a falling edge of one of them and is taken half a period
  // later, so each pause has a fixed length: 7 rx_clk_f cycles into half rate and 4 out of it.
  // scan_en is not used because the test mux selects scan_clk in test mode.

  logic half_request;
  logic half_toggle;
  logic half_toggle_seen;
  logic half_rose;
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

  // follow the phase of rx_clk_h
  always_ff @(posedge rx_h_clk_tree) begin
    if (!rx_h_rst_n) begin
      half_toggle <= 1'b0;
    end else begin
      half_toggle <= !half_toggle;
    end
  end

  always_ff @(negedge rx_f_clk_tree) begin
    half_toggle_seen <= half_toggle;
  end

  // At a falling edge of rx_clk_f, tell whether rx_clk_h rose with the rising edge before it.
  assign half_rose = half_toggle ^ half_toggle_seen;

  // Grant rx_clk_h on a falling edge once the full-rate enable is low. The reset value is the request
  // itself, so a receive reset alone keeps the rate in effect, and the joint reset reaches full rate
  // through the cleared request.
  always_ff @(negedge rx_f_clk_tree) begin
    if (!rx_f_rst_n) begin
      half_grant <= half_request;
    end else if (half_grant) begin
      half_grant <= half_request | !half_enabled_sync;
    end else begin
      half_grant <= half_request & !enable_full;
    end
  end

  // Stop rx_clk_f only after a rising edge that rx_clk_h did not share, so that the grant reaches
  // rx_clk_h two rx_clk_f cycles before a rising edge there. The phase stays unknown while the receive
  // reset holds its toggle, and the stop then comes at once.
  always_ff @(negedge rx_f_clk_tree) begin
    enable_full <= !(half_request & (!enable_full | !half_rose)) & !half_grant & !half_enabled_sync;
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
  // The rate select is written as a copy of the enable. Synthesis merges the two, since they have
  // the same input, so the netlist's rate select is the enable itself.
  always_ff @(negedge rx_h_clk_tree) begin
    enable_half <= half_grant_sync & !full_enabled_sync;
    sel_half    <= half_grant_sync & !full_enabled_sync;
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
