// Rate-switch netlist testbench

`timescale 1ps/1fs

// Partition model for the top netlist. The partition RTL runs behind the partition's own clock
// insertion delay, and its outputs leave a fixed delay after that internal edge, so that the top's
// flops see the partition as they would in silicon.
module ptd_sc (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        rate_half,
  input  wire [3:0]  rate_pause,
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
  reg  core_clk_late;
  reg  ring_clk_late;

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

  ptd_sc_rtl u_rtl (
    .core_clk       (core_clk_late),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk_late),
    .ring_rst_n     (ring_rst_n),
    .rate_half      (rate_half),
    .rate_pause     (rate_pause),
    .rx_sample      (rx_sample),
    .ted_error      (ted_error_rtl),
    .sc_sym         (sc_sym_rtl),
    .sc_sym_valid   (sc_sym_valid_rtl),
    .sc_sym_sof     (sc_sym_sof_rtl),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready_rtl),
    .ring_out_valid (ring_out_valid_rtl),
    .ring_out_data  (ring_out_data_rtl),
    .ring_out_ready (ring_out_ready),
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
  localparam real RX_F_HALF_PS  = 470.6;
  localparam real HOST_HALF_PS  = 588.25;
  localparam real RING_HALF_PS  = 4000.0;
  localparam real HOST_START_PS = 310.0;
  localparam real RING_START_PS = 130.0;

  // The samples change this long after the partition's internal capture edge, which stands for the
  // demux launching against the clock at the capturing flops.
  localparam real SAMPLE_DRIVE_PS = 300.0;
  localparam real RING_DRIVE_PS   = 1000.0;

  localparam real PHASE_FLOOR_PS = 470.0;
  localparam real PAUSE_PS       = 1500.0;
  localparam real WATCHDOG_PS    = 40.0e6;

  // plan the frames
  localparam int FRAME_PAIRS   = 256;
  localparam int FRAMES        = 10;
  localparam int FIRST_CYCLE   = 120;
  localparam int SWITCH_PAIR   = 60;
  localparam int HALF_FRAME    = 2;
  localparam int FULL_FRAME    = 5;
  localparam int LAST_FRAME    = 8;

  // frame states
  localparam int FRAME_NONE = 0;
  localparam int FRAME_GOOD = 1;
  localparam int FRAME_CUT  = 2;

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

  // The script writes this module. It names the rate mux output net and core_clk of the netlist.
  wire mux_out;
  wire core_out;

  rate_switch_probes u_probes (
    .mux_out  (mux_out),
    .core_out (core_out)
  );

  // track the run
  reg [1023:0] sdf_file;
  integer      failures;
  bit          streams_on;
  int          lane_cycle [0:3];
  int          lane_skew  [0:3];
  bit          lane_odd   [0:3];
  int          frame_state [0:FRAMES-1];

  // every delivered frame
  bit           frame_open;
  int           frame_id;
  int           frame_beats;
  int           last_frame;
  int           good_frames;
  int           cut_frames;
  int           beats_checked;

  // every phase at the mux output
  bit  phases_armed;
  bit  phases_started;
  real last_change;
  real previous_phase;
  real min_full_high;
  real min_full_low;
  real min_half_high;
  real min_half_low;
  real core_last_change;
  real core_min_phase;
  int  phase_count;
  int  short_count;
  int  pause_count;
  int  short_kinds;
  bit  short_high   [0:15];
  real short_length [0:15];
  real short_first  [0:15];
  int  short_times  [0:15];
  real rx_f_rise_at;
  real rx_f_fall_at;
  real mux_rise_ps;
  real mux_fall_ps;

  // report failures and keep going, so that the summary covers the whole run
  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 30) begin
      $display("%12.3f ns  FAIL %0s", $realtime / 1000.0, message);
    end
  endtask

  task automatic note(input string message);
    $display("%12.3f ns  %0s", $realtime / 1000.0, message);
    $fflush();
  endtask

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

  initial begin : ring_clock_generator
    ring_clk = 1'b0;
    #(RING_START_PS);
    forever begin
      #(RING_HALF_PS);
      ring_clk = !ring_clk;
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

  // send r1 = s1 and r2 = -conj(s2), 32 per level
  function automatic [15:0] stream_sample(input int lane, input int index);
    int offset;
    int frame;
    int pair;
    int i;
    int q;
    offset = index - frame_start(lane, 0);
    if (offset < 0 || offset >= 2 * FRAME_PAIRS * FRAMES) begin
      return 16'h0000;
    end
    frame = offset / (2 * FRAME_PAIRS);
    pair = (offset % (2 * FRAME_PAIRS)) / 2;
    if (offset % 2 == 0) begin
      i = 32 * pair_level(frame, lane, pair, 0);
      q = 32 * pair_level(frame, lane, pair, 1);
    end else begin
      i = -32 * pair_level(frame, lane, pair, 2);
      q = 32 * pair_level(frame, lane, pair, 3);
    end
    return {q[7:0], i[7:0]};
  endfunction

  // mark the cycle before an even start, and both cycles around an odd start
  function automatic [32:0] stream_word(input int lane, input int cycle);
    reg marker;
    int start;
    marker = 1'b0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      start = frame_start(lane, frame);
      if (start == 2 * cycle + 1 || start == 2 * cycle + 2 || start == 2 * cycle + 3) begin
        marker = 1'b1;
      end
    end
    return {marker, stream_sample(lane, 2 * cycle + 1), stream_sample(lane, 2 * cycle)};
  endfunction

  // Each subcarrier advances one word per edge of its partition's own clock, so the demux follows
  // the clock through the switch and no word is repeated or dropped.
  task automatic drive_lane(input int lane);
    #(SAMPLE_DRIVE_PS);
    lane_cycle[lane] = lane_cycle[lane] + 1;
    if (streams_on) begin
      rx_sample[lane] = stream_word(lane, lane_cycle[lane]);
    end
  endtask

  always @(posedge dut.u_sc0.core_clk_late) drive_lane(0);
  always @(posedge dut.u_sc1.core_clk_late) drive_lane(1);
  always @(posedge dut.u_sc2.core_clk_late) drive_lane(2);
  always @(posedge dut.u_sc3.core_clk_late) drive_lane(3);

  // give the pair that subcarrier 0 presents now
  function automatic int lane0_pair();
    return (2 * lane_cycle[0] - frame_start(0, 0)) / 2;
  endfunction

  // expect the stream

  // place symbol j of a read pair by word j / 16, subcarrier (j % 16) / 4, pair and y1 or y2
  function automatic [767:0] expected_group(input int frame, input int group);
    reg [767:0] bits;
    int word;
    int lane;
    int slot;
    int pair;
    int level_i;
    int level_q;
    for (int j = 0; j < 32; j++) begin
      word = j / 16;
      lane = (j % 16) / 4;
      slot = j % 4;
      pair = 4 * group + 2 * word + slot / 2;
      level_i = pair_level(frame, lane, pair, 2 * (slot % 2));
      level_q = pair_level(frame, lane, pair, 2 * (slot % 2) + 1);
      bits[24*j +: 12] = 12'(256 * level_i);
      bits[24*j + 12 +: 12] = 12'(256 * level_q);
    end
    return bits;
  endfunction

  function automatic [255:0] expected_beat(input int frame, input int beat);
    reg [767:0] group;
    group = expected_group(frame, beat / 3);
    return group[256 * (beat % 3) +: 256];
  endfunction

  // find the frame whose first beat arrived, from the one after the last delivered
  function automatic int match_first(input [255:0] data);
    for (int frame = last_frame + 1; frame < FRAMES; frame++) begin
      if (data == expected_beat(frame, 0)) begin
        return frame;
      end
    end
    return -1;
  endfunction

  task automatic take_beat(input [255:0] data, input bit last, input [1:0] user);
    reg [767:0] group;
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
      group = expected_group(frame_id, frame_beats / 3);
      if (data != 256'd0 && (frame_beats % 3 != 1 || data[255:128] != 128'd0 || data[127:0] != group[383:256])) begin
        fail($sformatf("the padded beat that closes frame %0d carries wrong data", frame_id));
      end
      frame_state[frame_id] = FRAME_CUT;
      cut_frames = cut_frames + 1;
      note($sformatf("frame %0d cut after %0d beats and closed with the bad-frame beat", frame_id, frame_beats));
      last_frame = frame_id;
      frame_open = 1'b0;
      return;
    end
    if (frame_beats >= 3 * FRAME_PAIRS / 4) begin
      fail($sformatf("frame %0d runs past %0d beats", frame_id, 3 * FRAME_PAIRS / 4));
    end else if (data != expected_beat(frame_id, frame_beats)) begin
      fail($sformatf("frame %0d beat %0d differs from the symbols sent", frame_id, frame_beats));
    end
    beats_checked = beats_checked + 1;
    frame_beats = frame_beats + 1;
    if (last) begin
      if (frame_beats != 3 * FRAME_PAIRS / 4) begin
        fail($sformatf("frame %0d closed after %0d beats", frame_id, frame_beats));
      end
      frame_state[frame_id] = FRAME_GOOD;
      good_frames = good_frames + 1;
      note($sformatf("frame %0d whole, %0d beats exact", frame_id, frame_beats));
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

  // The loops of identity streams stay at rest, so every timing error must stay 0.
  always @(ted_error0 or ted_error1 or ted_error2 or ted_error3) begin
    if (streams_on && {ted_error0, ted_error1, ted_error2, ted_error3} !== 40'd0) begin
      fail($sformatf("timing error %h %h %h %h, expected 0", ted_error0, ted_error1, ted_error2, ted_error3));
    end
  end

  // measure the clock

  // classify each phase at the mux output by its length and keep the shortest of each kind
  always @(mux_out) begin
    real phase;
    phase = $realtime - last_change;
    if (phases_armed && !phases_started) begin
      phases_started = 1'b1;
    end else if (phases_armed && (mux_out === 1'b0 || mux_out === 1'b1)) begin
      phase_count = phase_count + 1;
      if (phase < PHASE_FLOOR_PS) begin
        short_phase(phase, !mux_out);
      end
      if (phase > PAUSE_PS) begin
        check_pause(phase, previous_phase, mux_out);
      end else if (phase < 2.0 * RX_F_HALF_PS * 0.75) begin
        if (mux_out) begin
          min_full_low = (phase < min_full_low) ? phase : min_full_low;
        end else begin
          min_full_high = (phase < min_full_high) ? phase : min_full_high;
        end
      end else begin
        if (mux_out) begin
          min_half_low = (phase < min_half_low) ? phase : min_half_low;
        end else begin
          min_half_high = (phase < min_half_high) ? phase : min_half_high;
        end
      end
    end else if (phases_armed) begin
      fail("the rate mux output is unknown");
    end
    previous_phase = phase;
    last_change = $realtime;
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
    pause_count = pause_count + 1;
    pause = phase + earlier;
    low_ps = (pause_count == 1) ? 4700.0 : 2800.0;
    high_ps = (pause_count == 1) ? 6600.0 : 3800.0;
    note($sformatf("rate mux output stopped %0s for %0.1f ps, %0.1f ps between rising edges, in the switch to %0s rate",
                   level_after ? "low" : "high", phase, pause, (pause_count == 1) ? "half" : "full"));
    if (!level_after) begin
      fail("the rate mux output stopped high");
    end
    if (pause_count > 2 || pause < low_ps - 10.0 || pause > high_ps + 10.0) begin
      fail($sformatf("pause %0d of %0.1f ps, expected %0.1f ps to %0.1f ps", pause_count, pause, low_ps, high_ps));
    end
  endtask

  // take the delay through the mux from each receive clock edge
  always @(posedge rx_clk_f) rx_f_rise_at = $realtime;
  always @(negedge rx_clk_f) rx_f_fall_at = $realtime;

  always @(mux_out) begin
    if (phases_armed && mux_out === 1'b1 && $realtime - rx_f_rise_at < 400.0) begin
      mux_rise_ps = $realtime - rx_f_rise_at;
    end
    if (phases_armed && mux_out === 1'b0 && $realtime - rx_f_fall_at < 400.0) begin
      mux_fall_ps = $realtime - rx_f_fall_at;
    end
  end

  always @(core_out) begin
    if (phases_armed && $realtime - core_last_change < core_min_phase) begin
      core_min_phase = $realtime - core_last_change;
    end
    core_last_change = $realtime;
  end

  // run the register ring

  task automatic ring_access(input int hop, input [5:0] address, input bit write, input [15:0] data,
                             output [27:0] answer);
    real limit;
    @(posedge ring_clk);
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

  task automatic switch_rate(input bit half, input int frame);
    reg [27:0] answer;
    while (lane0_pair() < frame * FRAME_PAIRS + SWITCH_PAIR) begin
      @(posedge rx_clk_f);
    end
    note($sformatf("switch to %0s rate in frame %0d", half ? "half" : "full", frame));
    ring_access(0, 6'h01, 1'b1, {15'd0, half}, answer);
    wait_rate(half);
    note($sformatf("STATUS shows %0s rate", half ? "half" : "full"));
  endtask

  task automatic finish_run();
    $display("phases measured at the rate mux output: %0d, shorter than %0.1f ps: %0d, pauses: %0d", phase_count,
             PHASE_FLOOR_PS, short_count, pause_count);
    for (int i = 0; i < short_kinds; i++) begin
      $display("%0s phase of %0.1f ps: %0d times from %0.3f ns", short_high[i] ? "high" : "low", short_length[i],
               short_times[i], short_first[i] / 1000.0);
    end
    $display("shortest phase at full rate: high %0.1f ps, low %0.1f ps", min_full_high, min_full_low);
    $display("shortest phase at half rate: high %0.1f ps, low %0.1f ps", min_half_high, min_half_low);
    $display("shortest phase at core_clk behind the test mux: %0.1f ps", core_min_phase);
    $display("delay from rx_clk_f to the rate mux output: rising %0.3f ps, falling %0.3f ps", mux_rise_ps,
             mux_fall_ps);
    $display("frames whole %0d, cut %0d, beats checked %0d", good_frames, cut_frames, beats_checked);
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
    frame_open = 1'b0;
    last_frame = -1;
    good_frames = 0;
    cut_frames = 0;
    beats_checked = 0;
    phases_armed = 1'b0;
    phases_started = 1'b0;
    last_change = 0.0;
    previous_phase = 0.0;
    core_last_change = 0.0;
    min_full_high = 1.0e9;
    min_full_low = 1.0e9;
    min_half_high = 1.0e9;
    min_half_low = 1.0e9;
    core_min_phase = 1.0e9;
    phase_count = 0;
    short_count = 0;
    pause_count = 0;
    short_kinds = 0;
    rx_f_rise_at = 0.0;
    rx_f_fall_at = 0.0;
    mux_rise_ps = 0.0;
    mux_fall_ps = 0.0;
    lane_skew[0] = 0;
    lane_skew[1] = 7;
    lane_skew[2] = 19;
    lane_skew[3] = 33;
    lane_odd[0] = 1'b0;
    lane_odd[1] = 1'b1;
    lane_odd[2] = 1'b0;
    lane_odd[3] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      rx_sample[k] = 33'd0;
      lane_cycle[k] = 0;
    end
    for (int f = 0; f < FRAMES; f++) begin
      frame_state[f] = FRAME_NONE;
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

    // annotate the delays
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("RATE SWITCH BENCH FAIL: no +sdf=FILE given");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);

    // assert every reset with the clocks running, which also settles the rate mux
    note("resets asserted");
    #(200000.0);
    ring_rst_n = 1'b1;
    #(40000.0);
    rx_rst_n = 1'b1;
    host_rst_n = 1'b1;
    #(20000.0);
    phases_armed = 1'b1;
    note("resets released, measuring every phase at the rate mux output");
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
    end
    streams_on = 1'b1;
    note($sformatf("%0d frames of %0d pairs, skews 0 7 19 33 cycles, pair phases even odd even odd", FRAMES,
                   FRAME_PAIRS));

    // switch in mid-frame both ways
    switch_rate(1'b1, HALF_FRAME);
    switch_rate(1'b0, FULL_FRAME);

    // wait for the last checked frame, which the next frame start closes
    while (frame_state[LAST_FRAME] == FRAME_NONE) begin
      @(posedge host_clk);
    end
    ring_access(0, 6'h03, 1'b0, 16'h0000, answer);
    if (16'(answer[15:0] - cuts_before) != 16'd2) begin
      fail($sformatf("CUTS went from %0d to %0d over two rate changes", cuts_before, answer[15:0]));
    end

    // expect a cut at each switch and whole frames from the next frame start on
    for (int f = 0; f <= LAST_FRAME; f++) begin
      if ((f == HALF_FRAME || f == FULL_FRAME) && frame_state[f] != FRAME_CUT) begin
        fail($sformatf("frame %0d, in which the rate changed, was not cut", f));
      end
      if (f != HALF_FRAME && f != FULL_FRAME && frame_state[f] != FRAME_GOOD) begin
        fail($sformatf("frame %0d was not delivered whole", f));
      end
    end
    if (pause_count != 2) begin
      fail($sformatf("the rate mux output paused %0d times, expected once in each switch", pause_count));
    end
    note("output resumed with the first frame after each switch");
    finish_run();
  end

endmodule
