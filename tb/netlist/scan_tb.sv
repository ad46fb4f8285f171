// Scan shift testbench

`timescale 1ns / 10fs

module scan_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 5;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_CYCLES = 1 << 17;
  localparam real SCAN_PERIOD = 8.0;

  // {mask, expected, scan_in} for every shift cycle
  logic [3*CHAINS-1:0] vectors [MAX_CYCLES];

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional data inputs, which take new random values in every shift cycle (+toggle=0 holds them
  // at 0): shifting must not depend on them, because scan_en deselects every D input that they reach.
  localparam int RX_WORD_W = 33;
  localparam int RING_W = 28;
  logic [RX_WORD_W-1:0] rx_sample [4] = '{default: '0};
  logic [RING_W-1:0]    ring_in_data = '0;
  logic                 ring_in_valid = 1'b0;
  logic                 ring_out_ready = 1'b1;
  logic                 m_axis_tready = 1'b1;
  logic                 rate_half = 1'b0;
  int                   toggle;
  int                   seed;

  int     cycles;
  int     capture;
  int     checked    [CHAINS];
  int     mismatches [CHAINS];
  string  path;

  // scan clock, rising 4 ns into each cycle
  initial begin
    forever begin
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end
  end

`ifdef LEVEL_TOP
  // The functional clocks stay low. Each of their edges would cost a full evaluation of the netlist.
  ptd_top u_dut (
    .rx_clk_f      (1'b0),
    .rx_clk_h      (1'b0),
    .rx_rst_n      (1'b1),
    .rx_sample0    (rx_sample[0]),
    .rx_sample1    (rx_sample[1]),
    .rx_sample2    (rx_sample[2]),
    .rx_sample3    (rx_sample[3]),
    .ted_error0    (),
    .ted_error1    (),
    .ted_error2    (),
    .ted_error3    (),
    .host_clk      (1'b0),
    .host_rst_n    (1'b1),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b1),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_ready (),
    .ring_out_valid(),
    .ring_out_data (),
    .ring_out_ready(ring_out_ready),
    .scan_clk      (scan_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  // both clock ports take the scan clock in shift
  ptd_sc u_dut (
    .core_clk      (scan_clk),
    .core_rst_n    (1'b1),
    .ring_clk      (scan_clk),
    .ring_rst_n    (1'b1),
    .rate_half     (rate_half),
    .rx_sample     (rx_sample[0]),
    .ted_error     (),
    .sc_sym        (),
    .sc_sym_valid  (),
    .sc_sym_sof    (),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_ready (),
    .ring_out_valid(),
    .ring_out_data (),
    .ring_out_ready(ring_out_ready),
    .scan_en       (1'b1),
    .scan_in_core  (scan_in[0]),
    .scan_in_ring  (scan_in[1]),
    .scan_out_core (scan_out[0]),
    .scan_out_ring (scan_out[1])
  );
`endif

  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "scan_tb: no +vectors=");
    $readmemb(path, vectors);
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan_tb: no +cycles=");
    if (cycles > MAX_CYCLES) $fatal(1, "scan_tb: %0d cycles exceed the vector memory", cycles);
    if (!$value$plusargs("capture=%s", path)) $fatal(1, "scan_tb: no +capture=");
    if (!$value$plusargs("toggle=%d", toggle)) toggle = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    capture = $fopen(path, "w");
    foreach (checked[chain]) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    $display("scan_tb: %0d chains, %0d shift cycles, functional inputs %s", CHAINS, cycles,
             toggle ? "toggling at random" : "held");
    void'($urandom(seed));

    // Sample and drive in the low phase, 2 ns after the falling edge. The sample of cycle k is taken
    // before the bit of cycle k is driven.
    #(SCAN_PERIOD / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(capture, "%b", scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (vectors[cycle][2*CHAINS+chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== vectors[cycle][CHAINS+chain]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5) begin
              $display("scan_tb: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], vectors[cycle][CHAINS+chain]);
            end
          end
        end
      end
      scan_in = vectors[cycle][CHAINS-1:0];
      if (toggle != 0) begin
        foreach (rx_sample[index]) begin
          rx_sample[index] = {$urandom, $urandom};
        end
        ring_in_data = $urandom;
        ring_in_valid = $urandom;
        ring_out_ready = $urandom;
        m_axis_tready = $urandom;
        rate_half = $urandom;
      end
      if (cycle % 2000 == 0) begin
        $display("scan_tb: cycle %0d", cycle);
        $fflush();
      end
      #(SCAN_PERIOD);
    end

    $fclose(capture);
    foreach (checked[chain]) begin
      $display("scan_tb: chain %0d checked %0d mismatches %0d", chain, checked[chain], mismatches[chain]);
    end
    $display("scan_tb: done");
    $finish;
  end

endmodule
