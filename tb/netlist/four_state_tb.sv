// Four-state reset testbench

`timescale 1ns / 10fs

module four_state_tb;

`ifdef LEVEL_TOP
  localparam int PARTITIONS = 4;
  localparam int NODES = 5;
`else
  localparam int PARTITIONS = 1;
  localparam int NODES = 1;
`endif
  localparam real RX_HALF_PERIOD = 0.4706;
  localparam real HOST_HALF_PERIOD = 0.58825;
  localparam real RING_HALF_PERIOD = 4.0;
  localparam real CORE_PERIOD = 2 * RX_HALF_PERIOD;
  localparam real SAMPLE_DRIVE = 0.2;
  localparam real RING_DRIVE = 1.0;
  localparam int MAX_LINES = 1 << 14;
  localparam int OUTPUTS = 16;

  string   names [OUTPUTS];
  bit      control [OUTPUTS];
  bit      known [OUTPUTS];
  realtime known_from [OUTPUTS];
  int      samples [OUTPUTS];
  int      unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  real     rx_reset = 32.0;
  real     host_reset = 2.4;
  real     ring_reset = 16.0;
  int      cycles = 400;
  realtime window_start = 1.0e9;
  realtime window_end = 1.0e9;
  bit      running = 1'b0;

  logic [32:0] stream [PARTITIONS*MAX_LINES];
  logic [32:0] rx_sample [PARTITIONS];
  logic        rx_clk_f = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [27:0] ring_in_data = '0;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire  [27:0] ring_out_data;
  wire         released;

  // Record one output at its sampling edge. known_from is the start of the last stretch without
  // X or Z, and only samples inside the window after reset count.
  task automatic sample(int index, string name, logic [255:0] value, int width, bit is_control);
    bit unknown = 1'b0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) unknown = 1'b1;
    end
    names[index] = name;
    control[index] = is_control;
    if (unknown) begin
      known[index] = 1'b0;
    end else if (!known[index]) begin
      known[index] = 1'b1;
      known_from[index] = $realtime;
    end
    if ($realtime >= window_start && $realtime <= window_end) begin
      samples[index]++;
      if (unknown) begin
        if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
        unknown_samples[index]++;
      end
    end
  endtask

  // take the reset lengths in ns, the window in core cycles and the sample streams
  task automatic read_settings();
    string path;
    void'($value$plusargs("rx_reset=%f", rx_reset));
    void'($value$plusargs("host_reset=%f", host_reset));
    void'($value$plusargs("ring_reset=%f", ring_reset));
    void'($value$plusargs("cycles=%d", cycles));
    foreach (stream[line]) stream[line] = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      rx_sample[partition] = '0;
      if ($value$plusargs($sformatf("samples%0d=%%s", partition), path)) begin
        $readmemh(path, stream, partition * MAX_LINES, (partition + 1) * MAX_LINES - 1);
      end
    end
    $display("four_state_tb: resets rx %.1f ns, host %.1f ns, ring %.1f ns, then %0d core cycles", rx_reset,
             host_reset, ring_reset, cycles);
  endtask

  // send one packet and wait until the ring takes it
  task automatic send_packet(logic [27:0] packet);
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_in_valid = 1'b1;
    ring_in_data = packet;
    do @(posedge ring_clk); while (ring_in_ready !== 1'b1);
    #(RING_DRIVE);
    ring_in_valid = 1'b0;
  endtask

  always #(RX_HALF_PERIOD) rx_clk_f = !rx_clk_f;
  always #(RING_HALF_PERIOD) ring_clk = !ring_clk;

  // present stream line n at the n-th core edge after the release
  initial begin
    int line;
    line = 0;
    wait (running);
    forever begin
      @(posedge rx_clk_f);
      #(SAMPLE_DRIVE);
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        rx_sample[partition] = line < MAX_LINES ? stream[partition * MAX_LINES + line] : '0;
      end
      line++;
    end
  end

  // read the ID and TED registers of every node
  initial begin
    wait (running);
    repeat (2) @(posedge ring_clk);
    for (int hop = 0; hop < NODES; hop++) begin
      send_packet({1'b0, 1'b0, 3'(hop), 1'b0, 6'h00, 16'h0000});
      send_packet({1'b0, 1'b0, 3'(hop), 1'b0, 6'h0C, 16'h0000});
    end
  end

`ifdef LEVEL_TOP
  logic         rx_clk_h = 1'b0;
  logic         host_clk = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  wire  [9:0]   ted_error [4];
  wire  [255:0] m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire  [1:0]   m_axis_tuser;
  wire  [4:0]   scan_out;

  assign released = rx_rst_n & host_rst_n & ring_rst_n;

  always @(posedge rx_clk_f) rx_clk_h = !rx_clk_h;
  always #(HOST_HALF_PERIOD) host_clk = !host_clk;

  // scan_clk is tied low in the functional mode
  ptd_top u_dut (
    .rx_clk_f      (rx_clk_f),
    .rx_clk_h      (rx_clk_h),
    .rx_rst_n      (rx_rst_n),
    .rx_sample0    (rx_sample[0]),
    .rx_sample1    (rx_sample[1]),
    .rx_sample2    (rx_sample[2]),
    .rx_sample3    (rx_sample[3]),
    .ted_error0    (ted_error[0]),
    .ted_error1    (ted_error[1]),
    .ted_error2    (ted_error[2]),
    .ted_error3    (ted_error[3]),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_ready (ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .ring_out_ready(1'b1),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // sample every output in the middle of its own clock's cycle
  always @(negedge rx_clk_f) begin
    for (int index = 0; index < 4; index++) begin
      sample(index, $sformatf("ted_error%0d", index), ted_error[index], 10, 1'b1);
    end
    sample(4, "scan_out", scan_out, 5, 1'b0);
  end

  always @(negedge host_clk) begin
    sample(5, "m_axis_tvalid", m_axis_tvalid, 1, 1'b1);
    sample(6, "m_axis_tlast", m_axis_tlast, 1, 1'b1);
    sample(7, "m_axis_tuser", m_axis_tuser, 2, 1'b1);
    sample(8, "m_axis_tdata", m_axis_tdata, 256, 1'b0);
    if (m_axis_tvalid === 1'b1) sample(9, "m_axis_tdata@tvalid", m_axis_tdata, 256, 1'b1);
  end

  always @(negedge ring_clk) begin
    sample(10, "ring_in_ready", ring_in_ready, 1, 1'b1);
    sample(11, "ring_out_valid", ring_out_valid, 1, 1'b1);
    sample(12, "ring_out_data", ring_out_data, 28, 1'b0);
    if (ring_out_valid === 1'b1) sample(13, "ring_out_data@valid", ring_out_data, 28, 1'b1);
  end

  // assert every reset at once and release each after its own length
  initial begin
    read_settings();
    fork
      #(rx_reset) rx_rst_n = 1'b1;
      #(host_reset) host_rst_n = 1'b1;
      #(ring_reset) ring_rst_n = 1'b1;
    join
  end
`else
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  wire  [9:0]   ted_error;
  wire  [47:0]  sc_sym;
  wire          sc_sym_valid;
  wire          sc_sym_sof;
  wire          scan_out_core;
  wire          scan_out_ring;

  assign released = core_rst_n & ring_rst_n;

  // core_clk runs at full rate
  ptd_sc u_dut (
    .core_clk      (rx_clk_f),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .rate_half     (1'b0),
    .rx_sample     (rx_sample[0]),
    .ted_error     (ted_error),
    .sc_sym        (sc_sym),
    .sc_sym_valid  (sc_sym_valid),
    .sc_sym_sof    (sc_sym_sof),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_ready (ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .ring_out_ready(1'b1),
    .scan_en       (1'b0),
    .scan_in_core  (1'b0),
    .scan_in_ring  (1'b0),
    .scan_out_core (scan_out_core),
    .scan_out_ring (scan_out_ring)
  );

  always @(negedge rx_clk_f) begin
    sample(0, "ted_error", ted_error, 10, 1'b1);
    sample(1, "sc_sym_valid", sc_sym_valid, 1, 1'b1);
    sample(2, "sc_sym_sof", sc_sym_sof, 1, 1'b1);
    sample(3, "sc_sym", sc_sym, 48, 1'b0);
    if (sc_sym_valid === 1'b1) sample(4, "sc_sym@valid", sc_sym, 48, 1'b1);
    sample(5, "scan_out_core", scan_out_core, 1, 1'b0);
  end

  always @(negedge ring_clk) begin
    sample(6, "ring_in_ready", ring_in_ready, 1, 1'b1);
    sample(7, "ring_out_valid", ring_out_valid, 1, 1'b1);
    sample(8, "ring_out_data", ring_out_data, 28, 1'b0);
    if (ring_out_valid === 1'b1) sample(9, "ring_out_data@valid", ring_out_data, 28, 1'b1);
    sample(10, "scan_out_ring", scan_out_ring, 1, 1'b0);
  end

  // The partition's resets come from the top's synchronizers, which release two edges after the port.
  initial begin
    read_settings();
    fork
      begin
        #(rx_reset);
        repeat (2) @(posedge rx_clk_f);
        #0.02 core_rst_n = 1'b1;
      end
      begin
        #(ring_reset);
        repeat (2) @(posedge ring_clk);
        #0.02 ring_rst_n = 1'b1;
      end
    join
  end
`endif

  // check from the last release for the given number of core cycles
  initial begin
    #0.001;
    wait (released === 1'b1);
    window_start = $realtime;
    window_end = window_start + cycles * CORE_PERIOD;
    running = 1'b1;
    $display("four_state_tb: resets released at %.3f ns", window_start);
    #(cycles * CORE_PERIOD + 0.001);
    for (int index = 0; index < OUTPUTS; index++) begin
      string kind;
      string since;
      kind = control[index] ? "control" : "data";
      since = "never";
      if (known[index]) since = $sformatf("%.3f", known_from[index]);
      if (names[index] != "") begin
        $display("four_state_tb: %s %s known_from %s samples %0d unknown %0d first_unknown %.3f", names[index],
                 kind, since, samples[index], unknown_samples[index], first_unknown[index]);
      end
    end
    $display("four_state_tb: done");
    $finish;
  end

endmodule
