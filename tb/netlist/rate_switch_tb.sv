// Rate-switch netlist testbench

`timescale 1ps/1fs

// Partition model for the top netlist. The partition RTL runs behind the partition's own clock
// insertion delay, and its outputs leave a fixed delay after that internal edge, so that the top's
// flops see the partition as they would in silicon. Behind the top's RTL, which has no delays, the
// inputs from the top are held back as well, so that they change after the internal edge as they do
// behind the netlist.
module ptd_sc (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        rate_half,
  input  wire [32:0] rx_sample,
  output reg  [9:0]  ted_error,
  output reg  [47:0] sc_sym,
  output reg         sc_sym_valid,
  output reg         sc_sym_sof,
  input  wire        ring_in_valid,
  input  wire [27:0] ring_in_data,
  output reg         ring_in_ready,
  output reg         ring_out_valid,
  output reg  [27:0] ring_out_data,
  input  wire        ring_out_ready,
  input  wire        scan_en,
  input  wire        scan_in_core,
  input  wire        scan_in_ring,
  output reg         scan_out_core,
  output reg         scan_out_ring
);

  real core_tree_ps;
  real ring_tree_ps;
  real output_ps;
  real input_ps;
  bit  inputs_late;
  reg  core_clk_late;
  reg  ring_clk_late;

  reg        core_rst_n_late;
  reg        ring_rst_n_late;
  reg        rate_half_late;
  reg        ring_in_valid_late;
  reg [27:0] ring_in_data_late;
  reg        ring_out_ready_late;

  wire [9:0]  ted_error_rtl;
  wire [47:0] sc_sym_rtl;
  wire        sc_sym_valid_rtl;
  wire        sc_sym_sof_rtl;
  wire        ring_in_ready_rtl;
  wire        ring_out_valid_rtl;
  wire [27:0] ring_out_data_rtl;
  wire        scan_out_core_rtl;
  wire        scan_out_ring_rtl;

  // take the partition delays from the script
  initial begin
    if (!$value$plusargs("sc_core_tree_ps=%f", core_tree_ps)) begin
      core_tree_ps = 176.0;
    end
    if (!$value$plusargs("sc_ring_tree_ps=%f", ring_tree_ps)) begin
      ring_tree_ps = 73.0;
    end
    if (!$value$plusargs("sc_output_ps=%f", output_ps)) begin
      output_ps = 40.0;
    end
    if (!$value$plusargs("sc_input_ps=%f", input_ps)) begin
      input_ps = 0.0;
    end
    inputs_late = input_ps > 0.0;
    core_clk_late = 1'b0;
    ring_clk_late = 1'b0;
  end

  // delay the clocks by the partition trees, as transport delays
  always @(core_clk) begin
    core_clk_late <= #(core_tree_ps) core_clk;
  end

  always @(ring_clk) begin
    ring_clk_late <= #(ring_tree_ps) ring_clk;
  end

  // hold the inputs from the top back when the top has no delays
  always @(core_rst_n) core_rst_n_late <= #(input_ps) core_rst_n;
  always @(ring_rst_n) ring_rst_n_late <= #(input_ps) ring_rst_n;
  always @(rate_half) rate_half_late <= #(input_ps) rate_half;
  always @(ring_in_valid) ring_in_valid_late <= #(input_ps) ring_in_valid;
  always @(ring_in_data) ring_in_data_late <= #(input_ps) ring_in_data;
  always @(ring_out_ready) ring_out_ready_late <= #(input_ps) ring_out_ready;

  ptd_sc_rtl u_rtl (
    .core_clk       (core_clk_late),
    .core_rst_n     (inputs_late ? core_rst_n_late : core_rst_n),
    .ring_clk       (ring_clk_late),
    .ring_rst_n     (inputs_late ? ring_rst_n_late : ring_rst_n),
    .rate_half      (inputs_late ? rate_half_late : rate_half),
    .rx_sample      (rx_sample),
    .ted_error      (ted_error_rtl),
    .sc_sym         (sc_sym_rtl),
    .sc_sym_valid   (sc_sym_valid_rtl),
    .sc_sym_sof     (sc_sym_sof_rtl),
    .ring_in_valid  (inputs_late ? ring_in_valid_late : ring_in_valid),
    .ring_in_data   (inputs_late ? ring_in_data_late : ring_in_data),
    .ring_in_ready  (ring_in_ready_rtl),
    .ring_out_valid (ring_out_valid_rtl),
    .ring_out_data  (ring_out_data_rtl),
    .ring_out_ready (inputs_late ? ring_out_ready_late : ring_out_ready),
    .scan_en        (scan_en),
    .scan_in_core   (scan_in_core),
    .scan_in_ring   (scan_in_ring),
    .scan_out_core  (scan_out_core_rtl),
    .scan_out_ring  (scan_out_ring_rtl)
  );

  // delay the outputs after the internal edge
  always @(ted_error_rtl) ted_error <= #(output_ps) ted_error_rtl;
  always @(sc_sym_rtl) sc_sym <= #(output_ps) sc_sym_rtl;
  always @(sc_sym_valid_rtl) sc_sym_valid <= #(output_ps) sc_sym_valid_rtl;
  always @(sc_sym_sof_rtl) sc_sym_sof <= #(output_ps) sc_sym_sof_rtl;
  always @(ring_in_ready_rtl) ring_in_ready <= #(output_ps) ring_in_ready_rtl;
  always @(ring_out_valid_rtl) ring_out_valid <= #(output_ps) ring_out_valid_rtl;
  always @(ring_out_data_rtl) ring_out_data <= #(output_ps) ring_out_data_rtl;
  always @(scan_out_core_rtl) scan_out_core <= #(output_ps) scan_out_core_rtl;
  always @(scan_out_ring_rtl) scan_out_ring <= #(output_ps) scan_out_ring_rtl;

endmodule


module rate_switch_tb;

  // set the clock periods
  localparam real RX_F_HALF_PS   = 470.6;
  localparam real RX_F_PERIOD_PS = 941.2;
  localparam real RX_H_PERIOD_PS = 1882.4;
  localparam real HOST_HALF_PS   = 588.25;
  localparam real RING_HALF_PS   = 4000.0;
  localparam real HOST_START_PS  = 310.0;
  localparam real RING_START_PS  = 130.0;

  // The samples change this long after the partition's internal capture edge, which stands for the
  // demux launching against the clock at the capturing flops.
  localparam real SAMPLE_DRIVE_PS = 300.0;
  localparam real RING_DRIVE_PS   = 1000.0;

  localparam real PAUSE_PS       = 1500.0;
  // Both bounds come from the script (+phase_floor_ps, +select_margin_ps), which states how it sets them.
  real phase_floor_ps;
  real select_margin_ps;
  localparam real WATCHDOG_PS    = 20.0e6;

  // plan the frames
  localparam int FRAME_PAIRS    = 256;
  localparam int FRAME_SYMBOLS  = 8 * FRAME_PAIRS;
  localparam int FRAME_BEATS    = 3 * FRAME_PAIRS / 4;
  localparam int FIRST_CYCLE    = 120;
  localparam int FIRST_FRAMES   = 2;
  localparam int CARRIER_FRAME  = FIRST_FRAMES + 4;
  localparam int MID_WORD       = 128;
  localparam int LATEST_WORD    = 200;
  localparam int MAX_SWITCHES   = 24;
  localparam int MAX_FRAMES     = 2 * MAX_SWITCHES + CARRIER_FRAME + 40;

  // frame states
  localparam int FRAME_NONE = 0;
  localparam int FRAME_GOOD = 1;
  localparam int FRAME_CUT  = 2;

  // clock probes
  localparam int PROBES      = 6;
  localparam int PROBE_RATE  = 0;
  localparam int PROBE_TEST  = 1;
  localparam int PROBE_PIN   = 2;
  localparam int WINDOW_ALL  = 0;
  localparam int WINDOW_FULL = 1;
  localparam int WINDOW_HALF = 2;

  // rate select probes, the register in u_clock and then each partition's rate_half pin
  localparam int SELECTS = 5;

  // connect the netlist
  reg          rx_clk_f;
  reg          rx_clk_h;
  reg          rx_rst_n;
  reg  [32:0]  rx_sample [0:3];
  wire [9:0]   ted_error0;
  wire [9:0]   ted_error1;
  wire [9:0]   ted_error2;
  wire [9:0]   ted_error3;
  reg          host_clk;
  reg          host_rst_n;
  wire [255:0] m_axis_tdata;
  wire         m_axis_tvalid;
  reg          m_axis_tready;
  wire         m_axis_tlast;
  wire [1:0]   m_axis_tuser;
  reg          ring_clk;
  reg          ring_rst_n;
  reg          ring_in_valid;
  reg  [27:0]  ring_in_data;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire [27:0]  ring_out_data;
  reg          ring_out_ready;
  reg          scan_clk;
  reg          test_mode;
  reg          scan_en;
  reg  [4:0]   scan_in;
  wire [4:0]   scan_out;

  ptd_top dut (
    .rx_clk_f       (rx_clk_f),
    .rx_clk_h       (rx_clk_h),
    .rx_rst_n       (rx_rst_n),
    .rx_sample0     (rx_sample[0]),
    .rx_sample1     (rx_sample[1]),
    .rx_sample2     (rx_sample[2]),
    .rx_sample3     (rx_sample[3]),
    .ted_error0     (ted_error0),
    .ted_error1     (ted_error1),
    .ted_error2     (ted_error2),
    .ted_error3     (ted_error3),
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The script writes this module. It names the rate mux output and its enables, core_clk behind the
  // test mux, the clock and data pins of the flop that first takes the rate request in rx_clk_f, and
  // the output of the rate select register.
  wire mux_out;
  wire core_out;
  wire enable_full;
  wire enable_half;
  wire request_clk;
  wire request_d;
  wire rate_select;

  rate_switch_probes u_probes (
    .mux_out     (mux_out),
    .core_out    (core_out),
    .enable_full (enable_full),
    .enable_half (enable_half),
    .request_clk (request_clk),
    .request_d   (request_d),
    .rate_select (rate_select)
  );

  // track the run
  reg [1023:0] sdf_file;
  string       plan;
  string       corner;
  integer      failures;
  bit          streams_on;
  int          lane_cycle    [0:3];
  int          lane_skew     [0:3];
  bit          lane_odd      [0:3];
  int          lane_captured [0:3];
  real         lane_edge_at  [0:3];
  real         lane_delay    [0:3];
  real         word_taken_at [0:3];
  int          redriven;

  // describe the carrier
  bit  carrier_on;
  real carrier_from_ps;
  real carrier_ramp_ps;
  real carrier_ghz;
  real carrier_gain;

  // every delivered frame
  int           frame_count;
  int           frame_state         [0:MAX_FRAMES-1];
  int           frame_symbols       [0:MAX_FRAMES-1];
  int           frame_wrong         [0:MAX_FRAMES-1];
  int           frame_wrong_switch  [0:MAX_FRAMES-1];
  int           frame_beats_sent    [0:MAX_FRAMES-1];
  int           lane_wrong          [0:MAX_FRAMES-1][0:3];
  real          lane_fit            [0:MAX_FRAMES-1][0:3][0:5];
  bit           frame_open;
  int           frame_id;
  int           frame_beats;
  int           last_frame;
  int           good_frames;
  int           cut_frames;
  int           beats_checked;
  int           symbols_checked;
  reg   [767:0] group_bits;

  // every switch
  int  switch_count;
  int  switch_now;
  bit  switch_half     [0:MAX_SWITCHES-1];
  int  switch_frame    [0:MAX_SWITCHES-1];
  int  switch_before   [0:MAX_SWITCHES-1];
  bit  switch_steered  [0:MAX_SWITCHES-1];
  bit  switch_rise     [0:MAX_SWITCHES-1];
  bit  switch_late     [0:MAX_SWITCHES-1];
  real switch_launch   [0:MAX_SWITCHES-1];
  real switch_request  [0:MAX_SWITCHES-1];
  real switch_edge     [0:MAX_SWITCHES-1];
  bit  switch_met_rise [0:MAX_SWITCHES-1];
  real switch_pause    [0:MAX_SWITCHES-1];
  real switch_last_old [0:MAX_SWITCHES-1];
  int  switch_pauses   [0:MAX_SWITCHES-1];
  int  switch_word     [0:MAX_SWITCHES-1][0:3];
  bit  switch_done     [0:MAX_SWITCHES-1];
  real switch_min      [0:MAX_SWITCHES-1][0:PROBES-1][0:1];

  // place the request
  real ring_rise_at;
  real ring_hold_until;
  real ring_launch_at;
  real ring_latency;
  bit  request_watch;
  bit  request_seen;
  bit  request_sampled;
  real request_at;
  real request_edge_at;
  bit  request_met_rise;
  real request_clock_delay;
  real lead_ps [0:1][0:1];

  // every phase at the probes
  bit  phases_armed;
  int  steady_window;
  real steady_since;
  real probe_change  [0:PROBES-1];
  bit  probe_started [0:PROBES-1];
  real phase_min     [0:2][0:PROBES-1][0:1];
  real phase_max     [0:2][0:PROBES-1][0:1];
  int  phase_count   [0:2][0:PROBES-1];
  real previous_phase;
  int  short_count;
  int  short_kinds;
  bit  short_high   [0:15];
  real short_length [0:15];
  real short_first  [0:15];
  int  short_times  [0:15];
  real rx_f_rise_at;
  real rx_f_fall_at;
  real rx_h_rise_at;
  bit  rx_h_rose;
  real mux_rise_ps;
  real mux_fall_ps;
  real mux_rise_at;
  real mux_fall_at;

  // every change of the rate select
  real select_at        [0:SELECTS-1];
  real select_rise      [0:SELECTS-1];
  bit  select_wait_mux  [0:SELECTS-1];
  bit  select_wait_pin  [0:SELECTS-1][0:3];
  int  select_changes   [0:MAX_SWITCHES-1][0:SELECTS-1];
  bit  select_inside    [0:MAX_SWITCHES-1][0:SELECTS-1];
  real select_after_fall [0:MAX_SWITCHES-1][0:SELECTS-1];
  real select_pause     [0:MAX_SWITCHES-1][0:SELECTS-1];
  real select_margin    [0:MAX_SWITCHES-1][0:SELECTS-1];
  int  select_switch    [0:SELECTS-1];

  // report failures and keep going, so that the summary covers the whole run
  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 40) begin
      $display("%12.3f ns  FAIL %0s", $realtime / 1000.0, message);
    end
  endtask

  task automatic note(input string message);
    $display("%12.3f ns  %0s", $realtime / 1000.0, message);
    $fflush();
  endtask

  function automatic string rate_name(input bit half);
    return half ? "half" : "full";
  endfunction

  // Both receive clocks come from one generator, so rx_clk_h rises with every second rx_clk_f edge.
  initial begin : rx_clock_generator
    real next_edge;
    rx_clk_f = 1'b0;
    rx_clk_h = 1'b0;
    next_edge = RX_F_HALF_PS;
    forever begin
      #(next_edge - $realtime);
      rx_clk_f = !rx_clk_f;
      if (rx_clk_f) begin
        rx_clk_h = !rx_clk_h;
        rx_f_rise_at = $realtime;
        rx_h_rose = rx_clk_h;
        if (rx_clk_h) begin
          rx_h_rise_at = $realtime;
        end
      end else begin
        rx_f_fall_at = $realtime;
      end
      next_edge = next_edge + RX_F_HALF_PS;
    end
  end

  initial begin : host_clock_generator
    real next_edge;
    host_clk = 1'b0;
    next_edge = HOST_START_PS;
    forever begin
      #(next_edge - $realtime);
      host_clk = !host_clk;
      next_edge = next_edge + HOST_HALF_PS;
    end
  end

  // The ring clock is asynchronous, so a low phase may be stretched to place a rate request.
  initial begin : ring_clock_generator
    real next_rise;
    ring_clk = 1'b0;
    next_rise = RING_START_PS + RING_HALF_PS;
    forever begin
      #(next_rise - $realtime);
      ring_clk = 1'b1;
      ring_rise_at = $realtime;
      #(RING_HALF_PS);
      ring_clk = 1'b0;
      next_rise = ring_rise_at + 2.0 * RING_HALF_PS;
      if (ring_hold_until > next_rise) begin
        next_rise = ring_hold_until;
      end
    end
  end

  // make the identity streams

  function automatic int unsigned mix(input int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // give the level of component c (d1 I, d1 Q, d2 I, d2 Q) of a pair
  function automatic int pair_level(input int frame, input int lane, input int pair, input int component);
    int unsigned bits;
    bits = mix(mix(frame * 8 + lane) ^ (pair * 32'h9e3779b9));
    return 2 * int'((bits >> (2 * component)) & 3) - 3;
  endfunction

  function automatic int frame_start(input int lane, input int frame);
    return 2 * (FIRST_CYCLE + lane_skew[lane]) + int'(lane_odd[lane]) + 2 * FRAME_PAIRS * frame;
  endfunction

  // give the frame that a sample belongs to, or -1 outside the frames
  function automatic int sample_frame(input int lane, input int index);
    int offset;
    offset = index - frame_start(lane, 0);
    if (offset < 0 || offset >= 2 * FRAME_PAIRS * frame_count) begin
      return -1;
    end
    return offset / (2 * FRAME_PAIRS);
  endfunction

  // The carrier offset rises linearly from 0 over the ramp and then holds, so the phase in turns is
  // the integral of the offset over absolute time. It keeps turning while core_clk is stopped.
  function automatic real carrier_turns(input real at_ps);
    real elapsed;
    real turns;
    elapsed = (at_ps - carrier_from_ps) / 1000.0;
    if (!carrier_on || elapsed <= 0.0) begin
      return 0.0;
    end
    if (elapsed < carrier_ramp_ps / 1000.0) begin
      turns = carrier_ghz * elapsed * elapsed / (2.0 * carrier_ramp_ps / 1000.0);
    end else begin
      turns = carrier_ghz * (elapsed - carrier_ramp_ps / 2000.0);
    end
    return turns - $floor(turns);
  endfunction

  // The samples shrink with the ramp to 0.9 of their size, so that a turned level never clips.
  function automatic real carrier_scale(input real at_ps);
    real share;
    share = (at_ps - carrier_from_ps) / carrier_ramp_ps;
    share = (share < 0.0) ? 0.0 : (share > 1.0) ? 1.0 : share;
    return 1.0 - (1.0 - carrier_gain) * share;
  endfunction

  // send r1 = s1 and r2 = -conj(s2), 32 per level, turned and scaled from frame CARRIER_FRAME on
  function automatic [15:0] stream_sample(input int lane, input int index, input real taken_at);
    int  frame;
    int  pair;
    int  i;
    int  q;
    real angle;
    real gain;
    real turned_i;
    real turned_q;
    frame = sample_frame(lane, index);
    if (frame < 0) begin
      return 16'h0000;
    end
    pair = ((index - frame_start(lane, 0)) % (2 * FRAME_PAIRS)) / 2;
    if ((index - frame_start(lane, 0)) % 2 == 0) begin
      i = 32 * pair_level(frame, lane, pair, 0);
      q = 32 * pair_level(frame, lane, pair, 1);
    end else begin
      i = -32 * pair_level(frame, lane, pair, 2);
      q = 32 * pair_level(frame, lane, pair, 3);
    end
    if (carrier_on && frame >= CARRIER_FRAME) begin
      angle = 2.0 * 3.14159265358979 * carrier_turns(taken_at);
      gain = carrier_scale(taken_at);
      turned_i = gain * (real'(i) * $cos(angle) - real'(q) * $sin(angle));
      turned_q = gain * (real'(i) * $sin(angle) + real'(q) * $cos(angle));
      i = int'($floor(turned_i + 0.5));
      q = int'($floor(turned_q + 0.5));
      i = (i > 127) ? 127 : (i < -128) ? -128 : i;
      q = (q > 127) ? 127 : (q < -128) ? -128 : q;
    end
    return {q[7:0], i[7:0]};
  endfunction

  // mark the cycle before an even start, and both cycles around an odd start
  function automatic [32:0] stream_word(input int lane, input int cycle, input real taken_at, input real period);
    reg marker;
    int start;
    marker = 1'b0;
    for (int frame = 0; frame < frame_count; frame++) begin
      start = frame_start(lane, frame);
      if (start == 2 * cycle + 1 || start == 2 * cycle + 2 || start == 2 * cycle + 3) begin
        marker = 1'b1;
      end
    end
    return {marker, stream_sample(lane, 2 * cycle + 1, taken_at + 0.5 * period),
            stream_sample(lane, 2 * cycle, taken_at)};
  endfunction

  // Each subcarrier advances one word per edge of its partition's own clock, so the demux follows
  // the clock through the switch and no word is repeated or dropped. Each word carries the carrier
  // phase of the edge expected to take it.
  task automatic drive_lane(input int lane);
    real period;
    lane_captured[lane] = lane_cycle[lane];
    lane_edge_at[lane] = $realtime;
    #(SAMPLE_DRIVE_PS);
    lane_cycle[lane] = lane_cycle[lane] + 1;
    period = (enable_half === 1'b1 && enable_full !== 1'b1) ? RX_H_PERIOD_PS : RX_F_PERIOD_PS;
    word_taken_at[lane] = lane_edge_at[lane] + period;
    if (streams_on) begin
      rx_sample[lane] = stream_word(lane, lane_cycle[lane], word_taken_at[lane], period);
    end
  endtask

  always @(posedge dut.u_sc0.core_clk_late) drive_lane(0);
  always @(posedge dut.u_sc1.core_clk_late) drive_lane(1);
  always @(posedge dut.u_sc2.core_clk_late) drive_lane(2);
  always @(posedge dut.u_sc3.core_clk_late) drive_lane(3);

  // A word expected at the wrong edge, as around a pause, is sent again with the phase of the edge
  // that takes it. That edge follows a receive clock edge whose gate is enabled.
  task automatic correct_words(input real period);
    real taken_at;
    for (int lane = 0; lane < 4; lane++) begin
      taken_at = $realtime + lane_delay[lane];
      if (streams_on && carrier_on && (taken_at - word_taken_at[lane] > 5.0 ||
                                       word_taken_at[lane] - taken_at > 5.0)) begin
        word_taken_at[lane] = taken_at;
            rx_sample[lane] = stream_word(lane, lane_cycle[lane], taken_at, period);
        redriven = redriven + 1;
      end
    end
  endtask

  always @(posedge rx_clk_f) begin
    if (enable_full === 1'b1) begin
      correct_words(RX_F_PERIOD_PS);
    end
  end

  always @(posedge rx_clk_h) begin
    if (enable_half === 1'b1) begin
      correct_words(RX_H_PERIOD_PS);
    end
  end

  // take the delay from the receive clock to each partition's internal edge in steady state
  task automatic take_lane_delay(input int lane);
    if (enable_full === 1'b1 && enable_half === 1'b0 && $realtime - rx_f_rise_at < RX_F_PERIOD_PS) begin
      lane_delay[lane] = $realtime - rx_f_rise_at;
    end else if (enable_half === 1'b1 && enable_full === 1'b0 && $realtime - rx_h_rise_at < RX_F_PERIOD_PS) begin
      lane_delay[lane] = $realtime - rx_h_rise_at;
    end
  endtask

  always @(posedge dut.u_sc0.core_clk_late) take_lane_delay(0);
  always @(posedge dut.u_sc1.core_clk_late) take_lane_delay(1);
  always @(posedge dut.u_sc2.core_clk_late) take_lane_delay(2);
  always @(posedge dut.u_sc3.core_clk_late) take_lane_delay(3);

  // give the first word of a frame on subcarrier 0
  function automatic int frame_word(input int frame);
    return frame_start(0, frame) / 2;
  endfunction

  // expect the stream

  function automatic int signed12(input [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int slice_level(input [11:0] value);
    int x;
    x = signed12(value);
    if (x >= 512) begin
      return 3;
    end
    if (x >= 0) begin
      return 1;
    end
    if (x >= -512) begin
      return -1;
    end
    return -3;
  endfunction

  // place symbol j of a read group by word j / 16, subcarrier (j % 16) / 4, pair and y1 or y2
  function automatic int symbol_lane(input int j);
    return (j % 16) / 4;
  endfunction

  function automatic int symbol_pair(input int group, input int j);
    return 4 * group + 2 * (j / 16) + (j % 4) / 2;
  endfunction

  function automatic [23:0] expected_symbol(input int frame, input int group, input int j);
    int lane;
    int pair;
    int second;
    lane = symbol_lane(j);
    pair = symbol_pair(group, j);
    second = j % 2;
    return {12'(256 * pair_level(frame, lane, pair, 2 * second + 1)),
            12'(256 * pair_level(frame, lane, pair, 2 * second))};
  endfunction

  function automatic [767:0] expected_group(input int frame, input int group);
    reg [767:0] bits;
    for (int j = 0; j < 32; j++) begin
      bits[24*j +: 24] = expected_symbol(frame, group, j);
    end
    return bits;
  endfunction

  function automatic [255:0] expected_beat(input int frame, input int beat);
    reg [767:0] group;
    group = expected_group(frame, beat / 3);
    return group[256 * (beat % 3) +: 256];
  endfunction

  // compare a symbol exactly before the carrier, and by its decisions after
  function automatic bit symbol_right(input int frame, input [23:0] got, input [23:0] want);
    if (frame < CARRIER_FRAME) begin
      return got === want;
    end
    return slice_level(got[11:0]) == signed12(want[11:0]) / 256 &&
           slice_level(got[23:12]) == signed12(want[23:12]) / 256;
  endfunction

  // count the symbols of the first beat that a frame explains
  function automatic int first_beat_score(input int frame, input [255:0] data);
    int score;
    score = 0;
    for (int j = 0; j < 10; j++) begin
      if (symbol_right(frame, data[24*j +: 24], expected_symbol(frame, 0, j))) begin
        score = score + 1;
      end
    end
    return score;
  endfunction

  // find the frame whose first beat arrived, from the one after the last delivered
  function automatic int match_first(input [255:0] data);
    int best;
    int best_score;
    int score;
    best = -1;
    best_score = 0;
    for (int frame = last_frame + 1; frame < frame_count; frame++) begin
      score = first_beat_score(frame, data);
      if (score > best_score) begin
        best = frame;
        best_score = score;
      end
    end
    return (best_score >= 9) ? best : -1;
  endfunction

  // give the switch whose pause a cut frame may hold
  function automatic int switch_of_frame(input int frame);
    for (int i = 0; i < switch_count; i++) begin
      if (switch_pauses[i] > 0 && (switch_frame[i] == frame || switch_frame[i] + 1 == frame)) begin
        return i;
      end
    end
    return -1;
  endfunction

  // give the switch planned in a frame or the frame before, or -1
  function automatic int switch_of_plan(input int frame);
    for (int i = 0; i < switch_count; i++) begin
      if (switch_frame[i] == frame || switch_frame[i] + 1 == frame) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Sum y1 and y2 against the sent symbols, so that a turned subcarrier shows its angle.
  task automatic fit_symbol(input int lane, input int second, input [23:0] got, input [23:0] want);
    real got_i;
    real got_q;
    real want_i;
    real want_q;
    got_i = real'(signed12(got[11:0]));
    got_q = real'(signed12(got[23:12]));
    want_i = real'(signed12(want[11:0]));
    want_q = real'(signed12(want[23:12]));
    lane_fit[frame_id][lane][3 * second] += got_i * want_i + got_q * want_q;
    lane_fit[frame_id][lane][3 * second + 1] += got_q * want_i - got_i * want_q;
    lane_fit[frame_id][lane][3 * second + 2] += want_i * want_i + want_q * want_q;
  endtask

  function automatic real fit_angle(input int frame, input int lane, input int second);
    return $atan2(lane_fit[frame][lane][3 * second + 1], lane_fit[frame][lane][3 * second]) * 180.0 / 3.14159265358979;
  endfunction

  // list the subcarriers of each frame that were decided wrong, with the turn that fits them
  task automatic report_lanes();
    for (int f = 0; f < frame_count; f++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_wrong[f][lane] > 0) begin
          $display("frame %0d (%0s) subcarrier %0d has %0d wrong symbols, y1 turned %0.1f and y2 %0.1f degrees", f,
                   (frame_state[f] == FRAME_GOOD) ? "whole" : "cut", lane, lane_wrong[f][lane], fit_angle(f, lane, 0),
                   fit_angle(f, lane, 1));
        end
      end
    end
  endtask

  // Judge the symbols that the beats of a group have delivered. Pairs taken from the last edge at the
  // old rate on are turned until the partitions advance the NCO, and are tallied apart.
  task automatic judge_group(input int group, input int symbols);
    reg [23:0] got;
    reg [23:0] want;
    int        lane;
    int        pair;
    int        word;
    int        switch_index;
    switch_index = switch_of_frame(frame_id);
    for (int j = 0; j < symbols; j++) begin
      got = group_bits[24*j +: 24];
      want = expected_symbol(frame_id, group, j);
      lane = symbol_lane(j);
      pair = symbol_pair(group, j);
      frame_symbols[frame_id] = frame_symbols[frame_id] + 1;
      symbols_checked = symbols_checked + 1;
      fit_symbol(lane, j % 2, got, want);
      if (!symbol_right(frame_id, got, want)) begin
        lane_wrong[frame_id][lane] = lane_wrong[frame_id][lane] + 1;
        word = (frame_start(lane, frame_id) + 2 * pair + 1) / 2;
        if (switch_index >= 0 && word >= switch_word[switch_index][lane] - 1) begin
          frame_wrong_switch[frame_id] = frame_wrong_switch[frame_id] + 1;
        end else begin
          frame_wrong[frame_id] = frame_wrong[frame_id] + 1;
        end
        if (frame_wrong[frame_id] + frame_wrong_switch[frame_id] <= 3) begin
          note($sformatf("frame %0d subcarrier %0d pair %0d y%0d got i %0d q %0d, sent %0d %0d, word %0d%0s", frame_id,
                         lane, pair, j % 2 + 1, signed12(got[11:0]), signed12(got[23:12]), signed12(want[11:0]) / 256,
                         signed12(want[23:12]) / 256, word, (switch_index >= 0 &&
                         word >= switch_word[switch_index][lane] - 1) ? " after the pause" : ""));
        end
      end
    end
  endtask

  task automatic take_beat(input [255:0] data, input bit last, input [1:0] user);
    int symbols;
    if (!frame_open) begin
      if (!user[0]) begin
        fail("beat outside a frame without tuser[0]");
        return;
      end
      frame_id = match_first(data);
      if (frame_id < 0) begin
        fail("the first beat of a frame matches no frame that was sent");
        frame_id = last_frame + 1;
      end else if (frame_id != last_frame + 1) begin
        fail($sformatf("frame %0d follows frame %0d, frames were lost", frame_id, last_frame));
      end
      if (frame_id >= MAX_FRAMES) begin
        fail("more frames delivered than sent");
        frame_id = MAX_FRAMES - 1;
      end
      frame_open = 1'b1;
      frame_beats = 0;
    end else if (user[0]) begin
      fail($sformatf("tuser[0] inside frame %0d", frame_id));
    end
    if (user[1] && !last) begin
      fail("tuser[1] on a beat without tlast");
    end

    // A cut frame ends with a padded beat, zeros or the rest of a complete even word.
    if (last && user[1]) begin
      if (data != 256'd0 && (frame_beats % 3 != 1 || data[255:128] != 128'd0)) begin
        fail($sformatf("the padded beat that closes frame %0d carries data", frame_id));
      end
      symbols = (frame_beats % 3) * 256 / 24;
      if (data != 256'd0) begin
        group_bits[383:256] = data[127:0];
        symbols = 16;
      end
      judge_group(frame_beats / 3, symbols);
      frame_state[frame_id] = FRAME_CUT;
      frame_beats_sent[frame_id] = frame_beats;
      cut_frames = cut_frames + 1;
      note($sformatf("frame %0d cut after %0d beats and closed with the bad-frame beat", frame_id, frame_beats));
      last_frame = frame_id;
      frame_open = 1'b0;
      return;
    end
    // The last frame sent has no frame start after it, so the idle samples keep it open.
    if (frame_beats >= FRAME_BEATS) begin
      if (frame_beats == FRAME_BEATS && frame_id < frame_count - 1) begin
        fail($sformatf("frame %0d runs past %0d beats", frame_id, FRAME_BEATS));
      end
    end else begin
      group_bits[256 * (frame_beats % 3) +: 256] = data;
      if (frame_beats % 3 == 2) begin
        judge_group(frame_beats / 3, 32);
      end
    end
    beats_checked = beats_checked + 1;
    frame_beats = frame_beats + 1;
    if (last) begin
      if (frame_beats != FRAME_BEATS) begin
        fail($sformatf("frame %0d closed after %0d beats", frame_id, frame_beats));
      end
      frame_state[frame_id] = FRAME_GOOD;
      frame_beats_sent[frame_id] = frame_beats;
      good_frames = good_frames + 1;
      note($sformatf("frame %0d whole, %0d symbols, %0d wrong", frame_id, frame_symbols[frame_id],
                     frame_wrong[frame_id] + frame_wrong_switch[frame_id]));
      last_frame = frame_id;
      frame_open = 1'b0;
    end
  endtask

  // A transfer happens at a host_clk edge, so the stream is sampled just before each rising edge.
  initial begin : axi_monitor
    forever begin
      @(negedge host_clk);
      #(HOST_HALF_PS - 20.0);
      if (host_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
        take_beat(m_axis_tdata, m_axis_tlast, m_axis_tuser);
      end
    end
  end

  // Identity streams leave the timing loops at rest until the carrier turns the samples.
  always @(ted_error0 or ted_error1 or ted_error2 or ted_error3) begin
    if (streams_on && !carrier_on && {ted_error0, ted_error1, ted_error2, ted_error3} !== 40'd0) begin
      fail($sformatf("timing error %h %h %h %h, expected 0", ted_error0, ted_error1, ted_error2, ted_error3));
    end
  end

  // measure the clocks

  // keep the shortest and longest high and low phase of each probe, overall, in steady state at each
  // rate and in each switch
  task automatic take_phase(input int probe, input logic level);
    real phase;
    int  high;
    phase = $realtime - probe_change[probe];
    if (phases_armed && probe_started[probe] && (level === 1'b0 || level === 1'b1)) begin
      high = (level === 1'b0) ? 1 : 0;
      if (phase < PAUSE_PS) begin
        phase_min[WINDOW_ALL][probe][high] = (phase < phase_min[WINDOW_ALL][probe][high]) ? phase :
                                             phase_min[WINDOW_ALL][probe][high];
        phase_max[WINDOW_ALL][probe][high] = (phase > phase_max[WINDOW_ALL][probe][high]) ? phase :
                                             phase_max[WINDOW_ALL][probe][high];
        phase_count[WINDOW_ALL][probe] = phase_count[WINDOW_ALL][probe] + 1;
        if (steady_window != WINDOW_ALL && probe_change[probe] >= steady_since) begin
          phase_min[steady_window][probe][high] = (phase < phase_min[steady_window][probe][high]) ? phase :
                                                  phase_min[steady_window][probe][high];
          phase_max[steady_window][probe][high] = (phase > phase_max[steady_window][probe][high]) ? phase :
                                                  phase_max[steady_window][probe][high];
          phase_count[steady_window][probe] = phase_count[steady_window][probe] + 1;
        end
      end
      if (switch_now >= 0 && phase < switch_min[switch_now][probe][high]) begin
        switch_min[switch_now][probe][high] = phase;
      end
    end else if (phases_armed && probe_started[probe]) begin
      fail($sformatf("clock probe %0d is unknown", probe));
    end
    if (phases_armed) begin
      probe_started[probe] = 1'b1;
    end
    probe_change[probe] = $realtime;
  endtask

  always @(core_out) take_phase(PROBE_TEST, core_out);
  always @(dut.u_sc0.core_clk) take_phase(PROBE_PIN, dut.u_sc0.core_clk);
  always @(dut.u_sc1.core_clk) take_phase(PROBE_PIN + 1, dut.u_sc1.core_clk);
  always @(dut.u_sc2.core_clk) take_phase(PROBE_PIN + 2, dut.u_sc2.core_clk);
  always @(dut.u_sc3.core_clk) take_phase(PROBE_PIN + 3, dut.u_sc3.core_clk);

  // check the floor and the pauses at the rate mux output, and take the delay from rx_clk_f
  always @(mux_out) begin
    real phase;
    phase = $realtime - probe_change[PROBE_RATE];
    if (phases_armed && probe_started[PROBE_RATE] && (mux_out === 1'b0 || mux_out === 1'b1)) begin
      if (phase < phase_floor_ps) begin
        short_phase(phase, !mux_out);
      end
      if (phase > PAUSE_PS) begin
        check_pause(phase, previous_phase, mux_out);
      end
    end
    if (phases_armed && mux_out === 1'b1 && $realtime - rx_f_rise_at < 400.0) begin
      mux_rise_ps = $realtime - rx_f_rise_at;
    end
    if (phases_armed && mux_out === 1'b0 && $realtime - rx_f_fall_at < 400.0) begin
      mux_fall_ps = $realtime - rx_f_fall_at;
    end
    previous_phase = phase;
    take_phase(PROBE_RATE, mux_out);
    if (mux_out === 1'b1) begin
      select_mux_edge();
      mux_rise_at = $realtime;
    end else if (mux_out === 1'b0) begin
      mux_fall_at = $realtime;
    end
  end

  // A short phase repeats at every cycle if the mux distorts the duty cycle, so each length is listed
  // once with its count.
  task automatic short_phase(input real phase, input bit high);
    int found;
    short_count = short_count + 1;
    failures = failures + 1;
    found = -1;
    for (int i = 0; i < short_kinds; i++) begin
      if (short_high[i] == high && short_length[i] > phase - 0.05 && short_length[i] < phase + 0.05) begin
        found = i;
      end
    end
    if (found < 0 && short_kinds < 16) begin
      found = short_kinds;
      short_kinds = short_kinds + 1;
      short_high[found] = high;
      short_length[found] = phase;
      short_first[found] = $realtime;
      short_times[found] = 0;
      note($sformatf("FAIL %0s phase of %0.1f ps at the rate mux output", high ? "high" : "low", phase));
    end
    if (found >= 0) begin
      short_times[found] = short_times[found] + 1;
    end
  endtask

  // From the last rising edge at the old rate to the first at the new one, the switch to half rate
  // pauses 4.7 ns to 6.6 ns and the switch back 2.8 ns to 3.8 ns, and the output stops low.
  task automatic check_pause(input real phase, input real earlier, input bit level_after);
    real pause;
    real low_ps;
    real high_ps;
    int  index;
    pause = phase + earlier;
    index = switch_now;
    if (index < 0) begin
      fail("the rate mux output paused outside a switch");
      return;
    end
    switch_pauses[index] = switch_pauses[index] + 1;
    switch_pause[index] = pause;
    switch_last_old[index] = $realtime - pause;
    for (int lane = 0; lane < 4; lane++) begin
      switch_word[index][lane] = lane_cycle[lane];
    end
    low_ps = switch_half[index] ? 4700.0 : 2800.0;
    high_ps = switch_half[index] ? 6600.0 : 3800.0;
    note($sformatf("rate mux output stopped %0s for %0.1f ps, %0.1f ps between rising edges, in the switch to %0s rate",
                   level_after ? "low" : "high", phase, pause, rate_name(switch_half[index])));
    if (!level_after) begin
      fail("the rate mux output stopped high");
    end
    if (switch_pauses[index] > 1 || pause < low_ps - 10.0 || pause > high_ps + 10.0) begin
      fail($sformatf("pause %0d of switch %0d lasts %0.1f ps, expected %0.1f ps to %0.1f ps", switch_pauses[index],
                     index, pause, low_ps, high_ps));
    end
  endtask

  // check the rate select against core_clk

  function automatic string select_name(input int signal);
    string name;
    name = "u_clock";
    if (signal > 0) begin
      name = $sformatf("u_sc%0d", signal - 1);
    end
    return name;
  endfunction

  // The writers and the partitions take the rate select without a synchronizer. Each change must
  // come while the rate mux output is low after its last falling edge, in a pause of core_clk, and at
  // least 900 ps before the next rising edge at every partition's core_clk pin.
  task automatic take_select(input int signal, input logic level);
    int  index;
    bit  in_pause;
    real changed_at;
    real after_fall;
    if (!phases_armed) begin
      return;
    end
    if (level !== 1'b0 && level !== 1'b1) begin
      fail($sformatf("the rate select at %0s is unknown", select_name(signal)));
      return;
    end
    index = switch_now;
    changed_at = $realtime;

    // Behind the top's RTL the select and the rate mux output change in the same time step, so the
    // mux is read once that step has settled.
    #(0.001);
    after_fall = changed_at - mux_fall_at;
    in_pause = mux_out === 1'b0 && mux_fall_at > mux_rise_at;
    if (index < 0) begin
      fail($sformatf("the rate select at %0s changed outside a switch", select_name(signal)));
      return;
    end
    if (!in_pause) begin
      fail($sformatf("the rate select at %0s changed to %0s rate while the rate mux output was high, %0.1f ps after its last rising edge",
                     select_name(signal), rate_name(level), changed_at - mux_rise_at));
    end
    note($sformatf("rate select at %0s changed to %0s rate %0.1f ps after the last falling edge at the rate mux output",
                   select_name(signal), rate_name(level), after_fall));
    select_changes[index][signal] = select_changes[index][signal] + 1;
    if (select_changes[index][signal] == 1 || !in_pause) begin
      select_inside[index][signal] = in_pause;
    end
    if (select_changes[index][signal] == 1 || after_fall < select_after_fall[index][signal]) begin
      select_after_fall[index][signal] = after_fall;
    end
    select_at[signal] = changed_at;
    select_rise[signal] = mux_rise_at;
    select_switch[signal] = index;
    select_wait_mux[signal] = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      select_wait_pin[signal][lane] = 1'b1;
    end
  endtask

  // A pause at the rate mux output lasts longer than a half-rate period.
  task automatic select_mux_edge();
    int  index;
    real pause;
    for (int signal = 0; signal < SELECTS; signal++) begin
      if (select_wait_mux[signal]) begin
        index = select_switch[signal];
        pause = $realtime - select_rise[signal];
        select_wait_mux[signal] = 1'b0;
        if (select_changes[index][signal] == 1 || pause < select_pause[index][signal]) begin
          select_pause[index][signal] = pause;
        end
        if (pause < RX_H_PERIOD_PS + 100.0) begin
          select_inside[index][signal] = 1'b0;
          fail($sformatf("the rate select at %0s changed between rising edges of the rate mux output %0.1f ps apart, outside a pause",
                         select_name(signal), pause));
        end
      end
    end
  endtask

  task automatic select_pin_edge(input int lane);
    int  index;
    real margin;
    for (int signal = 0; signal < SELECTS; signal++) begin
      if (select_wait_pin[signal][lane]) begin
        index = select_switch[signal];
        margin = $realtime - select_at[signal];
        select_wait_pin[signal][lane] = 1'b0;
        if (margin < select_margin[index][signal]) begin
          select_margin[index][signal] = margin;
        end
        if (margin < select_margin_ps) begin
          fail($sformatf("the rate select at %0s changed %0.1f ps before the next rising edge at the core_clk pin of u_sc%0d, less than %0.1f ps",
                         select_name(signal), margin, lane, select_margin_ps));
        end
      end
    end
  endtask

  always @(rate_select) take_select(0, rate_select);
  always @(dut.u_sc0.rate_half) take_select(1, dut.u_sc0.rate_half);
  always @(dut.u_sc1.rate_half) take_select(2, dut.u_sc1.rate_half);
  always @(dut.u_sc2.rate_half) take_select(3, dut.u_sc2.rate_half);
  always @(dut.u_sc3.rate_half) take_select(4, dut.u_sc3.rate_half);
  always @(posedge dut.u_sc0.core_clk) select_pin_edge(0);
  always @(posedge dut.u_sc1.core_clk) select_pin_edge(1);
  always @(posedge dut.u_sc2.core_clk) select_pin_edge(2);
  always @(posedge dut.u_sc3.core_clk) select_pin_edge(3);

  // see the rate request reach the first flop in rx_clk_f and the edge that takes it
  always @(request_d) begin
    if (request_watch && !request_seen) begin
      request_seen = 1'b1;
      request_at = $realtime;
    end
  end

  always @(posedge request_clk) begin
    if ($realtime - rx_f_rise_at < RX_F_PERIOD_PS) begin
      request_clock_delay = $realtime - rx_f_rise_at;
    end
    if (request_seen && !request_sampled) begin
      request_sampled = 1'b1;
      request_edge_at = $realtime;
      request_met_rise = rx_h_rose;
    end
  end

  // run the register ring

  task automatic ring_access(input int hop, input [5:0] address, input bit write, input [15:0] data,
                             output [27:0] answer);
    real limit;
    @(posedge ring_clk);
    ring_launch_at = $realtime;
    #(RING_DRIVE_PS);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 1'b0, 3'(hop), write, address, data};
    limit = $realtime + 200000.0;
    while (ring_in_ready !== 1'b1) begin
      @(posedge ring_clk);
      #(RING_DRIVE_PS);
      if ($realtime > limit) begin
        fail("ring_in never took the packet");
        finish_run();
      end
    end
    @(posedge ring_clk);
    #(RING_DRIVE_PS);
    ring_in_valid = 1'b0;
    while (ring_out_valid !== 1'b1) begin
      @(posedge ring_clk);
      #(RING_DRIVE_PS);
      if ($realtime > limit) begin
        fail("the ring packet never came back");
        finish_run();
      end
    end
    answer = ring_out_data;
    @(posedge ring_clk);
    #(RING_DRIVE_PS);
    if (!answer[26] || answer[27]) begin
      fail($sformatf("ring access to hop %0d address %0h came back as %07h", hop, address, answer));
    end
  endtask

  task automatic wait_rate(input bit half);
    reg [27:0] answer;
    int        settled;
    settled = 0;
    for (int i = 0; i < 60 && settled < 3; i++) begin
      ring_access(0, 6'h02, 1'b0, 16'h0000, answer);
      settled = (answer[0] == half) ? settled + 1 : 0;
    end
    if (settled < 3) begin
      fail($sformatf("STATUS never showed %0s rate at the mux", half ? "half" : "full"));
    end
  endtask

  // switch the rate

  // Predict the last rising edge at the old rate at the receive clock pins from the rx_clk_f edge at
  // which the request flop takes the request. The table starts from the rate mux's own sequence and
  // takes each measured switch.
  function automatic real switch_lead(input bit half, input bit rise);
    return lead_ps[half][rise];
  endfunction

  // Give the time at which the request must reach the flop so that the rx_clk_f edge n takes it.
  function automatic real request_target(input int edge_index, input bit late);
    return RX_F_HALF_PS + RX_F_PERIOD_PS * real'(edge_index) + request_clock_delay -
           (late ? 0.25 : 0.75) * RX_F_PERIOD_PS;
  endfunction

  // Choose the rx_clk_f edge that takes the request. rx_clk_h must rise or fall there as asked, the last
  // old-rate edge should come at the wanted time or just after, and the ring must have time to launch
  // the write. Edge n of rx_clk_f raises rx_clk_h when n is even.
  function automatic int choose_edge(input bit half, input bit rise, input bit late, input real last_old_ps,
                                     input real earliest_launch);
    int edge_index;
    edge_index = int'($floor((last_old_ps - switch_lead(half, rise) - RX_F_HALF_PS) / RX_F_PERIOD_PS));
    if ((edge_index % 2 == 0) != rise) begin
      edge_index = edge_index + 1;
    end
    while (request_target(edge_index, late) - ring_latency < earliest_launch) begin
      edge_index = edge_index + 2;
    end
    return edge_index;
  endfunction

  task automatic switch_rate(input int index);
    reg [27:0] answer;
    bit        half;
    int        frame;
    int        target_word;
    int        first_word;
    int        edge_index;
    real       old_period;
    real       last_old_ps;
    real       launch;
    half = switch_half[index];
    frame = switch_frame[index];
    old_period = half ? RX_F_PERIOD_PS : RX_H_PERIOD_PS;

    // Wait for the frame, and without a measured ring latency launch the write about 32 ns ahead of the
    // middle of the frame.
    first_word = frame_word(frame) + 4;
    if (!switch_steered[index] || ring_latency == 0.0) begin
      first_word = frame_word(frame) + MID_WORD - int'(32000.0 / old_period);
    end
    while (lane_captured[0] < first_word) begin
      @(posedge dut.u_sc0.core_clk_late);
    end
    @(posedge ring_clk);
    if (switch_before[index] > 0) begin
      target_word = frame_word(frame + 1) - switch_before[index] - 1;
    end else begin
      target_word = frame_word(frame) + MID_WORD;
    end
    last_old_ps = lane_edge_at[0] + old_period * real'(target_word - lane_captured[0]) - lane_delay[0];

    // stretch the ring clock so that the write reaches the request flop at the chosen point
    if (switch_steered[index] && ring_latency > 0.0) begin
      edge_index = choose_edge(half, switch_rise[index], switch_late[index], last_old_ps,
                               $realtime + 2.0 * RING_HALF_PS + 10.0);
      launch = request_target(edge_index, switch_late[index]) - ring_latency;
      ring_hold_until = launch;
      if (switch_before[index] == 0 && RX_F_HALF_PS + RX_F_PERIOD_PS * real'(edge_index) +
          switch_lead(half, switch_rise[index]) - last_old_ps > old_period * real'(LATEST_WORD - MID_WORD)) begin
        fail($sformatf("switch %0d cannot be placed in mid-frame", index));
      end
    end
    switch_now = index;
    steady_window = WINDOW_ALL;
    switch_launch[index] = $realtime;
    request_seen = 1'b0;
    request_sampled = 1'b0;
    request_watch = 1'b1;
    if (switch_before[index] > 0) begin
      note($sformatf("switch %0d to %0s rate in frame %0d, %0d cycles before the next frame start", index,
                     rate_name(half), frame, switch_before[index]));
    end else begin
      note($sformatf("switch %0d to %0s rate in frame %0d, in mid-frame", index, rate_name(half), frame));
    end
    ring_access(0, 6'h01, 1'b1, {15'd0, half}, answer);
    switch_launch[index] = ring_launch_at;
    ring_hold_until = 0.0;
    while (!request_sampled && $realtime < switch_launch[index] + 100000.0) begin
      #(1000.0);
    end
    if (!request_sampled) begin
      fail($sformatf("the rate request of switch %0d never reached its flop", index));
      finish_run();
    end
    request_watch = 1'b0;
    switch_request[index] = request_at;
    switch_edge[index] = request_edge_at;
    switch_met_rise[index] = request_met_rise;
    if (ring_latency == 0.0) begin
      ring_latency = request_at - switch_launch[index];
      note($sformatf("the rate request reaches its flop %0.1f ps after the ring edge that launches the write",
                     ring_latency));
    end
    note($sformatf("request reached the flop %0.1f ps before the rx_clk_f edge that takes it, rx_clk_h %0s there",
                   request_edge_at - request_at, request_met_rise ? "rising" : "falling"));
    if (switch_steered[index] && (request_met_rise != switch_rise[index] ||
        ((request_edge_at - request_at < 0.5 * RX_F_PERIOD_PS) != switch_late[index]))) begin
      fail($sformatf("switch %0d missed its place against the receive clocks", index));
    end
    wait_rate(half);
    note($sformatf("STATUS shows %0s rate", rate_name(half)));

    // learn the lead from this switch
    if (switch_pauses[index] == 1) begin
      lead_ps[half][request_met_rise] = RX_F_PERIOD_PS * $floor((switch_last_old[index] - mux_rise_ps -
                                        (request_edge_at - request_clock_delay)) / RX_F_PERIOD_PS + 0.5);
    end
    switch_done[index] = 1'b1;
    steady_window = half ? WINDOW_HALF : WINDOW_FULL;
    steady_since = $realtime;
  endtask

  // Read the plan, three letters a switch. The first is m for mid-frame or the number of cycles before
  // the next frame start, the second r or f for rx_clk_h rising or falling at the edge that takes the
  // request, and the third e or l for a request early or late in the rx_clk_f period before that edge.
  // An x leaves the place against the clocks free. The first pair runs before the carrier. A switch to
  // full rate is followed by two whole frames, which are short, so that STATUS has settled before the
  // next switch must be launched.
  task automatic read_plan();
    int  ramp_frames;
    byte place;
    byte level;
    byte part;
    int  i;
    ramp_frames = int'($ceil(carrier_ramp_ps / (real'(FRAME_PAIRS) * RX_F_PERIOD_PS))) + 1;
    switch_count = 0;
    i = 0;
    while (i < plan.len()) begin
      if (plan[i] == "," || plan[i] == " ") begin
        i = i + 1;
        continue;
      end
      if (i + 2 >= plan.len() || switch_count >= MAX_SWITCHES) begin
        $display("RATE SWITCH BENCH FAIL: cannot read the plan %0s from letter %0d", plan, i);
        $finish;
      end
      place = plan[i];
      level = plan[i + 1];
      part = plan[i + 2];
      switch_half[switch_count] = (switch_count % 2 == 0);
      if (switch_count < 2) begin
        switch_frame[switch_count] = FIRST_FRAMES + 2 * switch_count;
      end else if (switch_count == 2) begin
        switch_frame[switch_count] = CARRIER_FRAME + ramp_frames;
      end else begin
        switch_frame[switch_count] = switch_frame[switch_count - 1] + (switch_half[switch_count - 1] ? 2 : 3);
      end
      switch_before[switch_count] = (place >= "1" && place <= "9") ? place - "0" : 0;
      switch_steered[switch_count] = level != "x" && part != "x";
      switch_rise[switch_count] = level == "r";
      switch_late[switch_count] = part == "l";
      if (place != "m" && switch_before[switch_count] == 0 || level != "r" && level != "f" && level != "x" ||
          part != "e" && part != "l" && part != "x") begin
        $display("RATE SWITCH BENCH FAIL: cannot read switch %0d of the plan %0s", switch_count, plan);
        $finish;
      end
      switch_count = switch_count + 1;
      i = i + 3;
    end
    if (switch_count < 2 || switch_count % 2 != 0) begin
      $display("RATE SWITCH BENCH FAIL: the plan %0s needs switch pairs", plan);
      $finish;
    end
    frame_count = switch_frame[switch_count - 1] + 3;
  endtask

  // report the run

  function automatic string phase_text(input real value);
    string text;
    text = "-";
    if (value < 1.0e8) begin
      text = $sformatf("%0.1f", value);
    end
    return text;
  endfunction

  task automatic report_phases();
    string names [0:PROBES-1];
    string windows [0:2];
    names[0] = "rate_mux";
    names[1] = "test_mux";
    names[2] = "u_sc0";
    names[3] = "u_sc1";
    names[4] = "u_sc2";
    names[5] = "u_sc3";
    windows[0] = "all";
    windows[1] = "steady_full";
    windows[2] = "steady_half";
    for (int window = 0; window < 3; window++) begin
      for (int probe = 0; probe < PROBES; probe++) begin
        $display("PHASES %0s %0s high %0s %0s low %0s %0s count %0d", windows[window], names[probe],
                 phase_text(phase_min[window][probe][1]), phase_text(phase_max[window][probe][1] < 0.0 ? 1.0e9 :
                 phase_max[window][probe][1]), phase_text(phase_min[window][probe][0]),
                 phase_text(phase_max[window][probe][0] < 0.0 ? 1.0e9 : phase_max[window][probe][0]),
                 phase_count[window][probe]);
      end
    end
  endtask

  // A switch costs the frame that it cuts and no more. Output resumes whole with the next frame.
  task automatic report_switches();
    int  cut;
    int  whole;
    int  lost;
    real pins_high;
    real pins_low;
    int  start_after;
    string place;
    string line;
    for (int i = 0; i < switch_count; i++) begin
      cut = -1;
      whole = -1;
      lost = 0;
      for (int f = switch_frame[i]; f <= switch_frame[i] + 1; f++) begin
        if (frame_state[f] == FRAME_CUT && cut < 0) begin
          cut = f;
        end else if (frame_state[f] == FRAME_GOOD) begin
          whole = f;
        end else begin
          lost = lost + 1;
        end
      end
      if (cut < 0 || whole < 0 || lost > 0) begin
        fail($sformatf("switch %0d in frame %0d: frames %0d and %0d are %0d and %0d, expected one cut and one whole",
                       i, switch_frame[i], switch_frame[i], switch_frame[i] + 1, frame_state[switch_frame[i]],
                       frame_state[switch_frame[i] + 1]));
      end
      if (!switch_done[i] || switch_pauses[i] != 1) begin
        fail($sformatf("switch %0d paused the rate mux output %0d times", i, switch_pauses[i]));
      end
      start_after = frame_word(switch_frame[i] + 1) - switch_word[i][0];
      if (switch_before[i] > 0 && switch_steered[i] && (start_after < switch_before[i] - 2 ||
          start_after > switch_before[i] + 2)) begin
        fail($sformatf("switch %0d paused %0d cycles before the frame start instead of %0d", i, start_after,
                       switch_before[i]));
      end
      if (switch_before[i] == 0 && (start_after < FRAME_PAIRS - LATEST_WORD || start_after > FRAME_PAIRS - 40)) begin
        fail($sformatf("switch %0d paused %0d cycles before the frame start, outside mid-frame", i, start_after));
      end
      pins_high = 1.0e9;
      pins_low = 1.0e9;
      for (int probe = PROBE_PIN; probe < PROBES; probe++) begin
        pins_high = (switch_min[i][probe][1] < pins_high) ? switch_min[i][probe][1] : pins_high;
        pins_low = (switch_min[i][probe][0] < pins_low) ? switch_min[i][probe][0] : pins_low;
      end
      place = "mid";
      if (switch_before[i] > 0) begin
        place = $sformatf("before%0d", switch_before[i]);
      end
      line = $sformatf("SWITCH %0d to %0s place %0s steered %0d rx_clk_h %0s request_ps %0.1f pause_ps %0.1f", i,
                       rate_name(switch_half[i]), place, switch_steered[i], switch_met_rise[i] ? "rising" : "falling",
                       switch_edge[i] - switch_request[i], switch_pause[i]);
      line = {line, $sformatf(" start_after %0d frame %0d cut %0d whole %0d lost %0d", start_after, switch_frame[i],
                              cut, whole, lost)};
      line = {line, $sformatf(" wrong_whole %0d wrong_cut %0d turned_cut %0d",
                              (whole >= 0) ? frame_wrong[whole] + frame_wrong_switch[whole] : 0,
                              (cut >= 0) ? frame_wrong[cut] : 0, (cut >= 0) ? frame_wrong_switch[cut] : 0)};
      line = {line, $sformatf(" rate_mux_high %0s rate_mux_low %0s test_mux_high %0s test_mux_low %0s",
                              phase_text(switch_min[i][PROBE_RATE][1]), phase_text(switch_min[i][PROBE_RATE][0]),
                              phase_text(switch_min[i][PROBE_TEST][1]), phase_text(switch_min[i][PROBE_TEST][0]))};
      $display("%0s pins_high %0s pins_low %0s", line, phase_text(pins_high), phase_text(pins_low));
    end
  endtask

  // give each switch's changes of the rate select, the earliest after the falling edge at the rate
  // mux output, the shortest pause around them and the smallest margin to a partition's rising edge
  task automatic report_selects();
    string after_fall;
    string pause;
    for (int i = 0; i < switch_count; i++) begin
      for (int signal = 0; signal < SELECTS; signal++) begin
        after_fall = "-";
        pause = "-";
        if (select_changes[i][signal] > 0) begin
          after_fall = phase_text(select_after_fall[i][signal]);
          pause = phase_text(select_pause[i][signal]);
        end
        $display("SELECT %0d %0s changes %0d inside %0d after_fall_ps %0s pause_ps %0s margin_ps %0s", i,
                 select_name(signal), select_changes[i][signal], select_inside[i][signal], after_fall, pause,
                 phase_text(select_margin[i][signal]));
      end
    end
  endtask

  task automatic finish_run();
    $display("%0d phases measured at the rate mux output, %0d of them shorter than %0.1f ps",
             phase_count[WINDOW_ALL][PROBE_RATE], short_count, phase_floor_ps);
    for (int i = 0; i < short_kinds; i++) begin
      $display("%0s phase of %0.1f ps %0d times from %0.3f ns on", short_high[i] ? "high" : "low", short_length[i],
               short_times[i], short_first[i] / 1000.0);
    end
    report_phases();
    report_lanes();
    report_switches();
    report_selects();
    for (int f = 0; f < FIRST_FRAMES; f++) begin
      $display("FIRST frame %0d state %0s beats %0d symbols %0d wrong %0d", f,
               (frame_state[f] == FRAME_GOOD) ? "whole" : (frame_state[f] == FRAME_CUT) ? "cut" : "lost",
               frame_beats_sent[f], frame_symbols[f], frame_wrong[f] + frame_wrong_switch[f]);
    end
    $display("delay from rx_clk_f to the rate mux output: rising %0.3f ps, falling %0.3f ps", mux_rise_ps,
             mux_fall_ps);
    $display("frames whole %0d, cut %0d, beats checked %0d, symbols checked %0d, words sent again %0d", good_frames,
             cut_frames, beats_checked, symbols_checked, redriven);
    if (failures == 0) begin
      $display("RATE SWITCH BENCH PASS");
    end else begin
      $display("RATE SWITCH BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG_PS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin : main
    reg [27:0] answer;
    reg [15:0] cuts_before;

    // set up
    failures = 0;
    streams_on = 1'b0;
    carrier_on = 1'b0;
    carrier_from_ps = 0.0;
    carrier_ghz = 0.05;
    carrier_gain = 0.9;
    redriven = 0;
    frame_open = 1'b0;
    last_frame = -1;
    good_frames = 0;
    cut_frames = 0;
    beats_checked = 0;
    symbols_checked = 0;
    phases_armed = 1'b0;
    steady_window = WINDOW_ALL;
    steady_since = 0.0;
    previous_phase = 0.0;
    short_count = 0;
    short_kinds = 0;
    rx_f_rise_at = 0.0;
    rx_f_fall_at = 0.0;
    rx_h_rise_at = 0.0;
    mux_rise_ps = 0.0;
    mux_fall_ps = 0.0;
    mux_rise_at = 0.0;
    mux_fall_at = 0.0;
    for (int signal = 0; signal < SELECTS; signal++) begin
      select_at[signal] = 0.0;
      select_rise[signal] = 0.0;
      select_wait_mux[signal] = 1'b0;
      select_switch[signal] = 0;
      for (int lane = 0; lane < 4; lane++) begin
        select_wait_pin[signal][lane] = 1'b0;
      end
      for (int i = 0; i < MAX_SWITCHES; i++) begin
        select_changes[i][signal] = 0;
        select_inside[i][signal] = 1'b0;
        select_after_fall[i][signal] = 0.0;
        select_pause[i][signal] = 0.0;
        select_margin[i][signal] = 1.0e9;
      end
    end
    ring_hold_until = 0.0;
    ring_latency = 0.0;
    request_watch = 1'b0;
    request_seen = 1'b0;
    request_sampled = 1'b0;
    request_clock_delay = 0.0;
    switch_now = -1;
    lead_ps[1][0] = RX_F_PERIOD_PS;
    lead_ps[1][1] = RX_F_PERIOD_PS;
    lead_ps[0][0] = 5.0 * RX_F_PERIOD_PS;
    lead_ps[0][1] = 6.0 * RX_F_PERIOD_PS;
    for (int probe = 0; probe < PROBES; probe++) begin
      probe_change[probe] = 0.0;
      probe_started[probe] = 1'b0;
      for (int window = 0; window < 3; window++) begin
        phase_count[window][probe] = 0;
        for (int high = 0; high < 2; high++) begin
          phase_min[window][probe][high] = 1.0e9;
          phase_max[window][probe][high] = -1.0;
        end
      end
    end
    for (int i = 0; i < MAX_SWITCHES; i++) begin
      switch_pauses[i] = 0;
      switch_done[i] = 1'b0;
      switch_pause[i] = 0.0;
      switch_request[i] = 0.0;
      switch_edge[i] = 0.0;
      switch_met_rise[i] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        switch_word[i][lane] = 1 << 30;
      end
      for (int probe = 0; probe < PROBES; probe++) begin
        switch_min[i][probe][0] = 1.0e9;
        switch_min[i][probe][1] = 1.0e9;
      end
    end
    lane_skew[0] = 0;
    lane_skew[1] = 7;
    lane_skew[2] = 19;
    lane_skew[3] = 33;
    lane_odd[0] = 1'b0;
    lane_odd[1] = !$test$plusargs("even_lanes");
    lane_odd[2] = 1'b0;
    lane_odd[3] = !$test$plusargs("even_lanes");
    for (int k = 0; k < 4; k++) begin
      rx_sample[k] = 33'd0;
      lane_cycle[k] = 0;
      lane_captured[k] = 0;
      lane_edge_at[k] = 0.0;
      lane_delay[k] = 0.0;
      word_taken_at[k] = 0.0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_state[f] = FRAME_NONE;
      frame_symbols[f] = 0;
      frame_wrong[f] = 0;
      frame_wrong_switch[f] = 0;
      frame_beats_sent[f] = 0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_wrong[f][lane] = 0;
        for (int k = 0; k < 6; k++) begin
          lane_fit[f][lane][k] = 0.0;
        end
      end
    end
    rx_rst_n = 1'b0;
    host_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 28'd0;
    ring_out_ready = 1'b1;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 5'd0;

    // take the settings
    if (!$value$plusargs("phase_floor_ps=%f", phase_floor_ps)) begin
      $display("RATE SWITCH BENCH FAIL: no +phase_floor_ps=PS given");
      $finish;
    end
    if (!$value$plusargs("select_margin_ps=%f", select_margin_ps)) begin
      $display("RATE SWITCH BENCH FAIL: no +select_margin_ps=PS given");
      $finish;
    end
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("RATE SWITCH BENCH FAIL: no +sdf=FILE given");
      $finish;
    end
    if (!$value$plusargs("plan=%s", plan)) begin
      plan = "mxx,mxx,mre,mrl,mfe,mfl,3rl,3re,3fl,3fe";
    end
    if (!$value$plusargs("corner=%s", corner)) begin
      corner = "slow";
    end
    if ($value$plusargs("carrier_mhz=%f", carrier_ghz)) begin
      carrier_ghz = carrier_ghz / 1000.0;
    end
    if (!$value$plusargs("ramp_ns=%f", carrier_ramp_ps)) begin
      carrier_ramp_ps = 2000.0;
    end
    carrier_ramp_ps = 1000.0 * carrier_ramp_ps;
    read_plan();
    if (sdf_file != "none") begin
      $sdf_annotate(sdf_file, dut);
    end

    // assert every reset with the clocks running, which also settles the rate mux
    note($sformatf("corner %0s, plan %0s: %0d switches, %0d frames", corner, plan, switch_count, frame_count));
    note("resets asserted");
    #(200000.0);
    ring_rst_n = 1'b1;
    #(40000.0);
    rx_rst_n = 1'b1;
    host_rst_n = 1'b1;
    #(20000.0);
    phases_armed = 1'b1;
    note("resets released, measuring every phase at the rate mux output, the test mux output and the partition pins");
    ring_access(0, 6'h00, 1'b0, 16'h0000, answer);
    if (answer[15:0] != 16'hd570) begin
      fail($sformatf("top ID reads %04h", answer[15:0]));
    end
    wait_rate(1'b0);
    ring_access(0, 6'h03, 1'b0, 16'h0000, answer);
    cuts_before = answer[15:0];

    // send the frames from a fixed cycle of each subcarrier
    for (int k = 0; k < 4; k++) begin
      lane_cycle[k] = 0;
      lane_captured[k] = 0;
    end
    streams_on = 1'b1;
    steady_window = WINDOW_FULL;
    steady_since = $realtime;
    note($sformatf("%0d frames of %0d pairs, skews 0 7 19 33 cycles, pair phases even %0s even %0s", frame_count,
                   FRAME_PAIRS, lane_odd[1] ? "odd" : "even", lane_odd[3] ? "odd" : "even"));

    // check the first frames bit for bit, then switch both ways without a carrier
    while (lane_captured[0] < frame_word(FIRST_FRAMES)) begin
      @(posedge dut.u_sc0.core_clk_late);
    end
    note($sformatf("receive clock to partition edge %0.1f %0.1f %0.1f %0.1f ps, rx_clk_f to the request flop %0.1f ps",
                   lane_delay[0], lane_delay[1], lane_delay[2], lane_delay[3], request_clock_delay));
    if (lane_delay[0] <= 0.0 || lane_delay[0] + SAMPLE_DRIVE_PS >= RX_F_PERIOD_PS) begin
      fail($sformatf("the partition edge comes %0.1f ps after rx_clk_f, outside what the sample drive needs",
                     lane_delay[0]));
    end
    switch_rate(0);
    switch_rate(1);

    // Sweep the carrier offset up at full rate, and switch only a frame after the sweep. A switch during
    // the sweep left the subcarriers 20 to 80 degrees off at half rate, where the loops lag the sweep.
    while (lane_captured[0] < frame_word(CARRIER_FRAME) - 2) begin
      @(posedge dut.u_sc0.core_clk_late);
    end
    carrier_from_ps = $realtime;
    carrier_on = 1'b1;
    note($sformatf("carrier offset swept from 0 to %0.0f MHz over %0.0f ns from frame %0d, gain %0.2f, loops running",
                   1000.0 * carrier_ghz, carrier_ramp_ps / 1000.0, CARRIER_FRAME, carrier_gain));
    for (int i = 2; i < switch_count; i++) begin
      switch_rate(i);
    end

    // wait for the last checked frame, which the next frame start closes
    while (frame_state[frame_count - 2] == FRAME_NONE && lane_captured[0] < frame_word(frame_count) + 400) begin
      @(posedge host_clk);
    end
    switch_now = -1;
    steady_window = WINDOW_ALL;
    ring_access(0, 6'h03, 1'b0, 16'h0000, answer);
    if (16'(answer[15:0] - cuts_before) != 16'(switch_count)) begin
      fail($sformatf("CUTS went from %0d to %0d over %0d rate changes", cuts_before, answer[15:0], switch_count));
    end

    // expect whole frames outside the switches, and every symbol of them right
    for (int f = 0; f < frame_count - 1; f++) begin
      if (switch_of_plan(f) < 0 && frame_state[f] != FRAME_GOOD) begin
        fail($sformatf("frame %0d, away from every switch, was not delivered whole", f));
      end
      if (frame_state[f] == FRAME_GOOD && (frame_wrong[f] != 0 || frame_wrong_switch[f] != 0)) begin
        fail($sformatf("whole frame %0d has %0d wrong symbols", f, frame_wrong[f] + frame_wrong_switch[f]));
      end
      if (frame_state[f] == FRAME_GOOD && frame_symbols[f] != FRAME_SYMBOLS) begin
        fail($sformatf("whole frame %0d had %0d symbols checked, expected %0d", f, frame_symbols[f], FRAME_SYMBOLS));
      end
      if (frame_state[f] == FRAME_CUT && frame_wrong[f] != 0) begin
        fail($sformatf("cut frame %0d has %0d wrong symbols taken before its switch", f, frame_wrong[f]));
      end
    end
    if (failures == 0) begin
      note("output resumed with the first frame after each switch");
    end
    finish_run();
  end

endmodule
