// Dacite-PTD top-level testbench

`timescale 1ns/1ps

module ptd_tb;

  // set the minimum reset lengths
  localparam real RX_RESET_NS   = 32.0;
  localparam real HOST_RESET_NS = 2.4;
  localparam real RING_RESET_NS = 16.0;

  // After a ring reset alone, ring_in takes its first packet at the fourth ring_clk edge after the release.
  localparam int FIRST_TAKE_EDGE = 4;

  // A ring_clk edge falls this long after the first core cycle of the frame whose start the writers
  // meet with a full buffer. The two cuts around that start then fall between two ring_clk edges.
  localparam real CUT_PAIR_TARGET_NS = 1.41;

  // Subcarriers 1 to 3 start this many core cycles after subcarrier 0 in the last overflow of the
  // tready run, and tready rises this many core cycles after the first pair of subcarrier 0 of the
  // frame met. The cut ends about 11 cycles after the rise, near the middle of that frame's starts
  // at the writers, so the rise can move by 27 cycles either way.
  localparam int LATE_SKEW [4] = '{0, 44, 50, 56};
  localparam int RISE_TICKS    = 25;

  // set the clock periods
  localparam real RX_F_HALF_NS  = 0.4706;
  localparam real HOST_HALF_NS  = 0.58825;
  localparam real RING_HALF_NS  = 4.0;
  localparam real SCAN_HALF_NS  = 4.0;
  localparam real HOST_START_NS = 0.31;
  localparam real RING_START_NS = 0.13;
  localparam real SCAN_START_NS = 2.07;

  // Each interface is driven and sampled at a fixed offset after its own rising edge, so the bench
  // never acts at the instant of an edge of the clock that the interface belongs to.
  localparam real RX_DRIVE_NS   = 0.2;
  localparam real HOST_DRIVE_NS = 0.3;
  localparam real RING_DRIVE_NS = 1.0;

  // size the tables
  localparam int  MAX_LINES     = 65536;
  localparam int  MAX_FRAMES    = 512;
  localparam int  MAX_RING      = 4096;
  localparam int  MAX_PERTURB   = 8;
  localparam int  MAX_TED_STEPS = 16;
  localparam int  MAX_RESETS    = 64;
  localparam int  HISTORY_TICKS = 4096;
  localparam int  MAX_CHANGES   = 4096;
  localparam real RING_STALL_NS = 4000.0;
  localparam real RING_PERIOD_NS = 2.0 * RING_HALF_NS;

  // name the sample sources
  localparam int SOURCE_IDLE     = 0;
  localparam int SOURCE_VECTORS  = 1;
  localparam int SOURCE_IDENTITY = 2;

  // name the delivery states of a frame
  localparam int FRAME_NONE      = 0;
  localparam int FRAME_GOOD      = 1;
  localparam int FRAME_BAD       = 2;
  localparam int FRAME_ABANDONED = 3;

  // name the expected ring answers
  localparam int ANSWER_OK        = 0;
  localparam int ANSWER_ERROR     = 1;
  localparam int ANSWER_PARTITION = 2;
  localparam int ANSWER_PASS      = 3;
  localparam int ANSWER_UNCHANGED = 4;
  localparam int ANSWER_ANY       = 5;
  localparam int ANSWER_TED       = 6;

  // name the ring packet states
  localparam int PACKET_QUEUED   = 0;
  localparam int PACKET_SENT     = 1;
  localparam int PACKET_ANSWERED = 2;
  localparam int PACKET_DROPPED  = 3;

  // name the m_axis_tready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_DROP   = 3;
  localparam int READY_DROP_AT = 4;

  // map the registers
  localparam logic [5:0] TOP_ID      = 6'h00;
  localparam logic [5:0] TOP_RATE    = 6'h01;
  localparam logic [5:0] TOP_STATUS  = 6'h02;
  localparam logic [5:0] TOP_CUTS    = 6'h03;
  localparam logic [5:0] SC_ID       = 6'h00;
  localparam logic [5:0] SC_CONTROL  = 6'h01;
  localparam logic [5:0] SC_MU       = 6'h02;
  localparam logic [5:0] SC_CPR_GAIN = 6'h03;
  localparam logic [5:0] SC_TED_GAIN = 6'h04;
  localparam logic [5:0] SC_STATUS   = 6'h05;
  localparam logic [5:0] SC_W1_I     = 6'h06;
  localparam logic [5:0] SC_W1_Q     = 6'h07;
  localparam logic [5:0] SC_W2_I     = 6'h08;
  localparam logic [5:0] SC_W2_Q     = 6'h09;
  localparam logic [5:0] SC_PHASE    = 6'h0A;
  localparam logic [5:0] SC_FREQ     = 6'h0B;
  localparam logic [5:0] SC_TED      = 6'h0C;

  // connect the design
  logic         rx_clk_f;
  logic         rx_clk_h;
  logic         rx_rst_n;
  logic [32:0]  rx_sample [4];
  logic [9:0]   ted_error0;
  logic [9:0]   ted_error1;
  logic [9:0]   ted_error2;
  logic [9:0]   ted_error3;
  logic         host_clk;
  logic         host_rst_n;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [27:0]  ring_in_data;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [27:0]  ring_out_data;
  logic         ring_out_ready;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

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

  // track the run
  string test_name;
  bit    trace_beats;
  bit    bench_ready = 1'b0;
  bit    watchdog_armed = 1'b0;
  real   watchdog_ns;
  int    run_seed;

  // drive the samples
  int source_mode;
  bit drive_half;
  int drive_tick;

  // hold the vectors
  logic [35:0] in_memory  [4*MAX_LINES];
  logic [15:0] ted_memory [4*MAX_LINES];
  logic [51:0] sym_memory [4*MAX_LINES];
  int vector_base;
  int vector_lines;
  int vector_frames;
  int vector_frame_start  [4][MAX_FRAMES];
  int vector_frame_length [4][MAX_FRAMES];
  int vector_input_start  [MAX_FRAMES];
  int vector_input_frames;
  bit vector_odd [4];

  // describe the identity streams
  int tx_count;
  int tx_length [MAX_FRAMES];
  int tx_quiet  [MAX_FRAMES];
  bit tx_zero   [MAX_FRAMES];
  bit tx_pattern [MAX_FRAMES];
  bit tx_weak    [MAX_FRAMES];
  int tx_start  [4][MAX_FRAMES];
  int lane_skew  [4];
  bit lane_odd   [4];
  int lane_frame [4];
  int lane_w     [4][4];
  int weak_first;
  int lane_w_from [4];

  // list the offset pairs
  int perturb_count;
  int perturb_lane  [MAX_PERTURB];
  int perturb_frame [MAX_PERTURB];
  int perturb_pair  [MAX_PERTURB];
  int perturb_delta [MAX_PERTURB];
  int perturb_level [MAX_PERTURB][4];

  // carry one hand-made pair per subcarrier
  int          raw_frame;
  int          raw_pair;
  logic [15:0] raw_sample [4][2];

  // expect the timing errors
  int ted_step_count [4];
  int ted_step_tick  [4][MAX_TED_STEPS];
  int ted_step_value [4][MAX_TED_STEPS];
  int watch_state  [4];
  int watch_from   [4];
  int watch_tick   [4];
  int watch_first  [4];
  int watch_second [4];

  // keep the timing error pins by core cycle
  logic [9:0] ted_history [4][HISTORY_TICKS];
  real        tick_edge   [HISTORY_TICKS];
  real        ted_change_at [MAX_CHANGES];
  int         ted_change_count = 0;

  // describe the offset pattern across a rate switch
  int pattern_frame;
  int pattern_loose_from;
  int pattern_loose_until;

  // describe the carrier of a live rate switch
  bit  live_switch;
  real carrier_ghz;
  real carrier_from_ns;
  real carrier_ramp_ns;
  real carrier_gain;
  real carrier_start_turns [4];

  // tally the decisions of every delivered symbol against the sent levels
  bit judge_levels;
  int judge_count [MAX_FRAMES][4];
  int judge_wrong [MAX_FRAMES][4];
  int judge_first [MAX_FRAMES][4];
  int judge_last  [MAX_FRAMES][4];
  int judge_turn  [MAX_FRAMES][4][4];
  real judge_fit  [MAX_FRAMES][4][6];
  bit judge_half  [MAX_FRAMES];

  // follow the delivered frames
  int           frame_status [MAX_FRAMES];
  int           frame_cut_beats [MAX_FRAMES];
  bit           frame_open;
  int           frame_beats;
  int           frame_id;
  logic [767:0] group_bits;
  int           last_delivered;
  int           first_delivered;
  int           min_allowed_frame;
  bit           allow_gap;
  bit           allow_bad;
  int           good_frames;
  int           bad_frames;
  longint       good_symbols;
  longint       beat_count;

  // watch the AXI stream
  int           ready_mode;
  int           ready_low_percent;
  int           drop_phase;
  int           drop_frame;
  int           drop_beats;
  bit           axi_prev_valid;
  bit           axi_prev_ready;
  bit           axi_prev_last;
  logic [255:0] axi_prev_data;
  logic [1:0]   axi_prev_user;
  bit           axi_in_reset;
  bit           host_reset_seen;

  // log the ring packets
  logic [27:0] ring_packet [MAX_RING];
  logic [27:0] ring_answer [MAX_RING];
  int          ring_kind   [MAX_RING];
  bit          ring_check  [MAX_RING];
  logic [15:0] ring_want   [MAX_RING];
  int          ring_state  [MAX_RING];
  real         ring_sent_at [MAX_RING];
  real         ring_trip    [MAX_RING];
  real         ring_offered_at;
  int          ted_sample_decisive;
  int          ring_posted;
  int          ring_sent;
  int          ring_answered;
  bit          ring_in_prev_valid;
  bit          ring_in_prev_ready;
  bit          ring_out_prev_valid;
  bit          ring_out_prev_ready;
  logic [27:0] ring_out_prev_data;
  int          ring_ready_percent;
  bit          ring_in_reset;
  bit          ring_reset_seen;

  // check the handshakes from the instant a reset is asserted
  bit          ring_strict;
  bit          host_strict;
  bit          ring_hold_offer;

  // record the receive resets
  int  rx_reset_count;
  real rx_reset_assert  [MAX_RESETS];
  real rx_reset_release [MAX_RESETS];

  // keep the register defaults
  logic [15:0] default_mu       [4];
  logic [15:0] default_cpr_gain [4];
  logic [15:0] default_ted_gain [4];

  // Mix the polarizations with h1 and h2 (I and Q of each, 32 per level) while line_mixed is set.
  bit  line_mixed = 1'b0;
  real line_h [4];

  // place the receive clocks and the switches
  real rx_h_skew_ns;
  bit  rx_h_skew_given;
  bit  ring_locked;
  real ring_period_ns;
  real ring_rise_ns;
  real drive_edge_ns;
  int  drive_edge_tick;
  bit  drive_switch_pending = 1'b0;
  bit  drive_switch_half;
  real drive_switch_ns;
  real drive_switch_resume_ns;
  real drive_resume_ns = 0.0;

  // Both receive clocks come from one generator. rx_clk_h toggles at every rising edge of rx_clk_f,
  // moved by the skew (+rx_h_skew_ps=N, positive for a later rx_clk_h), so it rises with every
  // second one. Each edge is placed from the absolute time to hold the 941.2 ps period at 1 ps
  // precision, and a skew changed during a run moves the next edge of rx_clk_h.
  initial begin : rx_clock_generator
    real next_edge;
    real h_base;
    real next_h;
    int  skew_ps;
    rx_clk_f = 1'b0;
    rx_clk_h = 1'b0;
    rx_h_skew_given = $value$plusargs("rx_h_skew_ps=%d", skew_ps);
    rx_h_skew_ns = rx_h_skew_given ? 0.001 * real'(skew_ps) : 0.0;
    next_edge = RX_F_HALF_NS;
    h_base = RX_F_HALF_NS;
    forever begin
      next_h = h_base + rx_h_skew_ns;
      if (next_h < $realtime) begin
        next_h = $realtime;
      end
      #(((next_edge < next_h) ? next_edge : next_h) - $realtime);
      if ($realtime >= next_edge - 0.0005) begin
        rx_clk_f = !rx_clk_f;
        next_edge = next_edge + RX_F_HALF_NS;
      end
      if ($realtime >= next_h - 0.0005) begin
        rx_clk_h = !rx_clk_h;
        h_base = h_base + 2.0 * RX_F_HALF_NS;
      end
    end
  end

  initial begin : host_clock_generator
    real next_edge;
    host_clk = 1'b0;
    next_edge = HOST_START_NS;
    forever begin
      #(next_edge - $realtime);
      host_clk = !host_clk;
      next_edge = next_edge + HOST_HALF_NS;
    end
  end

  // The rate-change run locks ring_clk to 8.5 rx_clk_f periods (8.0002 ns), with its rising edges a
  // quarter period after an rx_clk_f edge. Every ring-to-receive crossing then resolves 235 ps from
  // any receive clock edge, and a RATE write taken at a ring edge of a given phase against rx_clk_h
  // repeats the same switch, which lets the run place a switch to one core cycle.
  initial begin : ring_clock_generator
    real   next_edge;
    string name;
    ring_clk = 1'b0;
    ring_locked = $value$plusargs("test=%s", name) && name == "ratechange";
    ring_period_ns = ring_locked ? 17.0 * RX_F_HALF_NS : 2.0 * RING_HALF_NS;
    next_edge = ring_locked ? RX_F_HALF_NS : RING_START_NS;
    next_edge = next_edge + 0.5 * ring_period_ns;
    forever begin
      #(next_edge - $realtime);
      ring_clk = !ring_clk;
      if (ring_clk) begin
        ring_rise_ns = $realtime;
      end
      next_edge = next_edge + 0.5 * ring_period_ns;
    end
  end

  initial begin : scan_clock_generator
    scan_clk = 1'b0;
    #(SCAN_START_NS);
    forever begin
      #(SCAN_HALF_NS);
      scan_clk = !scan_clk;
    end
  end

  // report the outcome

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, message, $realtime);
    $error("%s", message);
    $finish;
  endtask

  task automatic note(input string message);
    $display("%11.3f ns  %s: %s", $realtime, test_name, message);
  endtask

  // compute helpers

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

  function automatic int sat(input longint value, input int width);
    longint low;
    longint high;
    low = -(64'sd1 <<< (width - 1));
    high = (64'sd1 <<< (width - 1)) - 1;
    if (value < low) begin
      return int'(low);
    end
    if (value > high) begin
      return int'(high);
    end
    return int'(value);
  endfunction

  // shift right arithmetically (floor)
  function automatic longint shift_floor(input longint value, input int amount);
    return value >>> amount;
  endfunction

  function automatic string pick(input bit condition, input string when_set, input string when_clear);
    if (condition) begin
      return when_set;
    end
    return when_clear;
  endfunction

  function automatic int signed12(input logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed10(input logic [9:0] value);
    return int'($signed(value));
  endfunction

  function automatic logic [9:0] ted_pin(input int lane);
    case (lane)
      0: return ted_error0;
      1: return ted_error1;
      2: return ted_error2;
      default: return ted_error3;
    endcase
  endfunction

  task automatic wait_tick(input int target);
    while (drive_tick < target) begin
      @(posedge rx_clk_f);
    end
  endtask

  // With h1 = 1, h2 = 0 and no noise, every symbol of an identity stream leaves as 256 times its level.

  function automatic void pair_levels(input int frame, input int lane, input int pair,
                                      output int d1i, output int d1q, output int d2i, output int d2q,
                                      output int delta);
    int unsigned bits;
    bits = mix(run_seed ^ mix(frame * 8 + lane) ^ (pair * 32'h9e3779b9));
    d1i = 2 * int'(bits[1:0]) - 3;
    d1q = 2 * int'(bits[3:2]) - 3;
    d2i = 2 * int'(bits[5:4]) - 3;
    d2q = 2 * int'(bits[7:6]) - 3;
    delta = 0;

    // Offsets of 1, 2 and 3 in turn with d2i = 1 step the timing error through 4, 8 and 12 at
    // K_P = 10 while a K_I of 31 keeps the integrator at 0, so ted_error changes at every core edge.
    if (tx_pattern[frame]) begin
      d2i = 1;
      delta = 1 + pair % 3;
    end
    for (int i = 0; i < perturb_count; i++) begin
      if (perturb_lane[i] == lane && perturb_frame[i] == frame && perturb_pair[i] == pair) begin
        d1i = perturb_level[i][0];
        d1q = perturb_level[i][1];
        d2i = perturb_level[i][2];
        d2q = perturb_level[i][3];
        delta = perturb_delta[i];
      end
    end
  endfunction

  // The weak channel fades from 1 to 0.3 and turns to -45 degrees over the first 3000 pairs of its
  // first frame, slowly enough for the estimate to follow, and then stays, in units of 1/256.
  function automatic void weak_gain(input int frame, input int pair, output int gain_i, output int gain_q);
    real share;
    real angle;
    share = 1.0;
    if (frame == weak_first && pair < 3000) begin
      share = real'(pair) / 3000.0;
    end
    angle = -45.0 * share * 3.14159265358979 / 180.0;
    gain_i = int'(256.0 * (1.0 - 0.7 * share) * $cos(angle));
    gain_q = int'(256.0 * (1.0 - 0.7 * share) * $sin(angle));
  endfunction

  // send r1 = s1 and r2 = -conj(s2), 32 per level
  function automatic logic [15:0] pair_sample(input int frame, input int lane, input int pair,
                                              input int second);
    int d1i;
    int d1q;
    int d2i;
    int d2q;
    int delta;
    int i;
    int q;
    int weak_i;
    int weak_q;
    int gain_i;
    int gain_q;
    if (frame == raw_frame && pair == raw_pair) begin
      return raw_sample[lane][second];
    end
    if (tx_zero[frame] || pair >= tx_quiet[frame]) begin
      return 16'h0000;
    end
    pair_levels(frame, lane, pair, d1i, d1q, d2i, d2q, delta);
    if (second == 0) begin
      i = 32 * d1i + delta;
      q = 32 * d1q;
    end else begin
      i = -32 * d2i;
      q = 32 * d2q;
    end

    // cross the polarizations, r1 = h1 s1 + h2 s2 and r2 = -h1 conj(s2) + h2 conj(s1)
    if (line_mixed) begin
      if (second == 0) begin
        i = int'($floor(line_h[0] * d1i - line_h[1] * d1q + line_h[2] * d2i - line_h[3] * d2q + 0.5));
        q = int'($floor(line_h[0] * d1q + line_h[1] * d1i + line_h[2] * d2q + line_h[3] * d2i + 0.5));
      end else begin
        i = int'($floor(-line_h[0] * d2i - line_h[1] * d2q + line_h[2] * d1i + line_h[3] * d1q + 0.5));
        q = int'($floor(line_h[0] * d2q - line_h[1] * d2i - line_h[2] * d1q + line_h[3] * d1i + 0.5));
      end
    end

    // pass the weak channel, rounded
    if (tx_weak[frame]) begin
      weak_gain(frame, pair, gain_i, gain_q);
      weak_i = (gain_i * i - gain_q * q + 128) >>> 8;
      weak_q = (gain_i * q + gain_q * i + 128) >>> 8;
      i = weak_i;
      q = weak_q;
    end
    return {8'(q), 8'(i)};
  endfunction

  // Combine the pair with the lane's estimate and no rotation, so the derotated samples are 4 times
  // the received ones. The reset estimate gives y1 = 8 r1 and y2 = -8 conj(r2).
  function automatic logic [23:0] identity_symbol(input int frame, input int lane, input int pair,
                                                  input int second);
    int w [4];
    if (pair >= tx_length[frame] || pair >= tx_quiet[frame]) begin
      return 24'h000000;
    end
    w = '{1024, 0, 0, 0};
    if (frame >= lane_w_from[lane]) begin
      w = lane_w[lane];
    end
    return combine_pair(w, pair_sample(frame, lane, pair, 0), pair_sample(frame, lane, pair, 1), second);
  endfunction

  function automatic logic [23:0] combine_pair(input int w [4], input logic [15:0] first_sample,
                                               input logic [15:0] second_sample, input int second);
    int     r1i;
    int     r1q;
    int     r2i;
    int     r2q;
    longint sum_i;
    longint sum_q;
    r1i = 4 * int'($signed(first_sample[7:0]));
    r1q = 4 * int'($signed(first_sample[15:8]));
    r2i = 4 * int'($signed(second_sample[7:0]));
    r2q = 4 * int'($signed(second_sample[15:8]));

    // y1 = conj(w1) r1 + w2 conj(r2), y2 = conj(w2) r1 - w1 conj(r2)
    if (second == 0) begin
      sum_i = longint'(w[0]) * r1i + longint'(w[1]) * r1q + longint'(w[2]) * r2i + longint'(w[3]) * r2q;
      sum_q = longint'(w[0]) * r1q - longint'(w[1]) * r1i + longint'(w[3]) * r2i - longint'(w[2]) * r2q;
    end else begin
      sum_i = longint'(w[2]) * r1i + longint'(w[3]) * r1q - longint'(w[0]) * r2i - longint'(w[1]) * r2q;
      sum_q = longint'(w[2]) * r1q - longint'(w[3]) * r1i - longint'(w[1]) * r2i + longint'(w[0]) * r2q;
    end
    return {12'(sat(shift_floor(sum_q, 9), 12)), 12'(sat(shift_floor(sum_i, 9), 12))};
  endfunction

  // Give the phase error sum of stage 11 for a pair with no rotation, (r1q rh1i - r1i rh1q) +
  // (r2q rh2i - r2i rh2q), with rh1 = w1 d1 + w2 d2 and rh2 = -w1 conj(d2) + w2 conj(d1).
  function automatic longint phase_error(input int w [4], input logic [15:0] first_sample,
                                         input logic [15:0] second_sample);
    logic [23:0] y1;
    logic [23:0] y2;
    longint      d [4];
    longint      r [4];
    longint      rh1i;
    longint      rh1q;
    longint      rh2i;
    longint      rh2q;
    y1 = combine_pair(w, first_sample, second_sample, 0);
    y2 = combine_pair(w, first_sample, second_sample, 1);
    d[0] = slice_level(y1[11:0]);
    d[1] = slice_level(y1[23:12]);
    d[2] = slice_level(y2[11:0]);
    d[3] = slice_level(y2[23:12]);
    r[0] = 4 * longint'($signed(first_sample[7:0]));
    r[1] = 4 * longint'($signed(first_sample[15:8]));
    r[2] = 4 * longint'($signed(second_sample[7:0]));
    r[3] = 4 * longint'($signed(second_sample[15:8]));
    rh1i = w[0] * d[0] - w[1] * d[1] + w[2] * d[2] - w[3] * d[3];
    rh1q = w[0] * d[1] + w[1] * d[0] + w[2] * d[3] + w[3] * d[2];
    rh2i = -(w[0] * d[2] + w[1] * d[3]) + w[2] * d[0] + w[3] * d[1];
    rh2q = -(w[1] * d[2] - w[0] * d[3]) + w[3] * d[0] - w[2] * d[1];
    return r[1] * rh1i - r[0] * rh1q + r[3] * rh2i - r[2] * rh2q;
  endfunction

  // Search the pair with the largest phase error for the lane's estimate, one sample at a time,
  // from a second sample of -128 - 96j.
  task automatic steepest_pair(input int lane, output longint best);
    logic [15:0] candidate;
    longint      value;
    raw_sample[lane][0] = 16'h0000;
    raw_sample[lane][1] = 16'ha080;
    best = phase_error(lane_w[lane], raw_sample[lane][0], raw_sample[lane][1]);
    for (int slot = 0; slot < 2; slot++) begin
      for (int code = 0; code < 65536; code++) begin
        candidate = 16'(code);
        if (slot == 0) begin
          value = phase_error(lane_w[lane], candidate, raw_sample[lane][1]);
        end else begin
          value = phase_error(lane_w[lane], raw_sample[lane][0], candidate);
        end
        if (value > best) begin
          best = value;
          raw_sample[lane][slot] = candidate;
        end
      end
    end
  endtask

  function automatic int schedule_frame(input int length, input bit zero, input int first_tick);
    int id;
    id = tx_count;
    tx_length[id] = length;
    tx_quiet[id] = 1 << 30;
    tx_zero[id] = zero;
    tx_pattern[id] = 1'b0;
    tx_weak[id] = 1'b0;
    frame_status[id] = FRAME_NONE;
    for (int k = 0; k < 4; k++) begin
      if (id == 0 || first_tick >= 0) begin
        tx_start[k][id] = 2 * (first_tick + lane_skew[k]) + int'(lane_odd[k]);
      end else begin
        tx_start[k][id] = tx_start[k][id-1] + 2 * tx_length[id-1];
      end
    end
    tx_count = tx_count + 1;
    return id;
  endfunction

  function automatic int frame_first_tick(input int id);
    int tick;
    tick = tx_start[0][id] / 2;
    for (int k = 1; k < 4; k++) begin
      if (tx_start[k][id] / 2 < tick) begin
        tick = tx_start[k][id] / 2;
      end
    end
    return tick;
  endfunction

  function automatic int frame_last_tick(input int id);
    int tick;
    tick = tx_start[0][id] / 2;
    for (int k = 1; k < 4; k++) begin
      if (tx_start[k][id] / 2 > tick) begin
        tick = tx_start[k][id] / 2;
      end
    end
    return tick;
  endfunction

  // find the first frame that starts on every lane at or after the tick
  function automatic int first_frame_after(input int tick);
    for (int id = 0; id < tx_count; id++) begin
      if (frame_first_tick(id) >= tick) begin
        return id;
      end
    end
    return tx_count;
  endfunction

  // find the first data frame whose pair is still ahead by the margin
  function automatic int upcoming_frame(input int lane, input int pair, input int margin);
    for (int id = 0; id < tx_count; id++) begin
      if (!tx_zero[id] && (tx_start[lane][id] + 2 * pair) / 2 >= drive_tick + margin) begin
        return id;
      end
    end
    return tx_count;
  endfunction

  // wait for a pair of the next frame that is far enough ahead
  task automatic wait_for_pair(input int pair, output int id);
    id = upcoming_frame(0, pair, 20);
    if (id >= tx_count - 4) begin
      fail("the scheduled frames ran out before the disruption");
    end
    wait_tick(pair_tick(0, id, pair));
  endtask

  // give the core cycle of the first sample of a pair
  function automatic int pair_tick(input int lane, input int id, input int pair);
    return (tx_start[lane][id] + 2 * pair) / 2;
  endfunction

  function automatic int lane_frame_at(input int lane, input int index);
    int id;
    while (lane_frame[lane] + 1 < tx_count && tx_start[lane][lane_frame[lane] + 1] <= index) begin
      lane_frame[lane] = lane_frame[lane] + 1;
    end
    id = lane_frame[lane];
    if (id >= 0 && index >= tx_start[lane][id] && index < tx_start[lane][id] + 2 * tx_length[id]) begin
      return id;
    end
    return -1;
  endfunction

  // The carrier offset rises linearly from 0 over the ramp and then holds, so the phase in turns
  // is the integral of the offset over absolute time. It keeps turning while core_clk is stopped.
  function automatic real carrier_turns(input real at_ns);
    real elapsed;
    real turns;
    elapsed = at_ns - carrier_from_ns;
    if (elapsed <= 0.0) begin
      return 0.0;
    end
    if (elapsed < carrier_ramp_ns) begin
      turns = carrier_ghz * elapsed * elapsed / (2.0 * carrier_ramp_ns);
    end else begin
      turns = carrier_ghz * (elapsed - carrier_ramp_ns / 2.0);
    end
    return turns - $floor(turns);
  endfunction

  // turn and scale one sample, rounded and clipped to 8 bits
  function automatic logic [15:0] carrier_sample(input logic [15:0] sample, input int lane, input real at_ns);
    real angle;
    real in_i;
    real in_q;
    int  out_i;
    int  out_q;
    angle = 2.0 * 3.14159265358979 * (carrier_turns(at_ns) + carrier_start_turns[lane]);
    in_i = real'($signed(sample[7:0]));
    in_q = real'($signed(sample[15:8]));
    out_i = int'($floor(carrier_gain * (in_i * $cos(angle) - in_q * $sin(angle)) + 0.5));
    out_q = int'($floor(carrier_gain * (in_i * $sin(angle) + in_q * $cos(angle)) + 0.5));
    out_i = (out_i > 127) ? 127 : (out_i < -128) ? -128 : out_i;
    out_q = (out_q > 127) ? 127 : (out_q < -128) ? -128 : out_q;
    return {8'(out_q), 8'(out_i)};
  endfunction

  function automatic logic [32:0] identity_word(input int lane, input int tick);
    logic [15:0] sample [2];
    logic        marker;
    int          id;
    int          offset;
    real         period_ns;
    real         taken_ns;
    period_ns = drive_half ? 4.0 * RX_F_HALF_NS : 2.0 * RX_F_HALF_NS;
    taken_ns = $realtime - RX_DRIVE_NS + period_ns;
    if (drive_resume_ns > $realtime) begin
      taken_ns = drive_resume_ns;
    end
    for (int slot = 0; slot < 2; slot++) begin
      id = lane_frame_at(lane, 2 * tick + slot);
      sample[slot] = 16'h0000;
      if (id >= 0) begin
        offset = 2 * tick + slot - tx_start[lane][id];
        sample[slot] = pair_sample(id, lane, offset / 2, offset % 2);
      end

      // Give each word the carrier phase of the edge that takes it, which is the next edge of the
      // receive clock in effect, and the later sample half a period more.
      if (carrier_ghz != 0.0) begin
        sample[slot] = carrier_sample(sample[slot], lane, taken_ns + 0.5 * period_ns * real'(slot));
      end
    end

    // mark the cycle before an even start, and both cycles around an odd start
    marker = 1'b0;
    for (int j = lane_frame[lane]; j <= lane_frame[lane] + 2; j++) begin
      if (j >= 0 && j < tx_count) begin
        if (tx_start[lane][j] == 2 * tick + 1 || tx_start[lane][j] == 2 * tick + 2 ||
            tx_start[lane][j] == 2 * tick + 3) begin
          marker = 1'b1;
        end
      end
    end
    return {marker, sample[1], sample[0]};
  endfunction

  task automatic start_identity(input int skew0, input int skew1, input int skew2, input int skew3,
                                input bit odd0, input bit odd1, input bit odd2, input bit odd3);
    lane_skew[0] = skew0;
    lane_skew[1] = skew1;
    lane_skew[2] = skew2;
    lane_skew[3] = skew3;
    lane_odd[0] = odd0;
    lane_odd[1] = odd1;
    lane_odd[2] = odd2;
    lane_odd[3] = odd3;
    for (int k = 0; k < 4; k++) begin
      lane_frame[k] = -1;
      lane_w_from[k] = 1 << 30;
      ted_step_count[k] = 0;
      watch_state[k] = 0;
    end
    tx_count = 0;
    perturb_count = 0;
    raw_frame = -1;
    pattern_frame = -1;
    source_mode = SOURCE_IDENTITY;
    note($sformatf("identity streams, skew %0d %0d %0d %0d, pair phase %s %s %s %s",
                   skew0, skew1, skew2, skew3, pick(odd0, "odd", "even"), pick(odd1, "odd", "even"),
                   pick(odd2, "odd", "even"), pick(odd3, "odd", "even")));
  endtask

  // Start a lane's frames one sample later from frame id on, which flips its pair phase. The aligner
  // drops the sample left between the two frames, so both keep their lengths.
  task automatic flip_phase(input int lane, input int id);
    for (int j = id; j < tx_count; j++) begin
      tx_start[lane][j] = tx_start[lane][j] + 1;
    end
    lane_odd[lane] = !lane_odd[lane];
    note($sformatf("subcarrier %0d turns to the %s pair phase at frame %0d", lane,
                   pick(lane_odd[lane], "odd", "even"), id));
  endtask

  task automatic schedule_frames(input int count, input int length, input int first_tick,
                                 output int first_id);
    int id;
    first_id = schedule_frame(length, 1'b0, first_tick);
    for (int i = 1; i < count; i++) begin
      id = schedule_frame(length, 1'b0, -1);
    end
  endtask

  // expect the symbols

  function automatic logic [23:0] vector_symbol(input int frame, input int lane, input int pair,
                                                input int second);
    int index;
    if (pair >= vector_frame_length[lane][frame]) begin
      return 24'h000000;
    end
    index = lane * MAX_LINES + vector_frame_start[lane][frame] + pair;
    if (second != 0) begin
      return sym_memory[index][47:24];
    end
    return sym_memory[index][23:0];
  endfunction

  // give the ideal symbol 256 L of the sent levels, or 0 past the end of the frame
  function automatic logic [23:0] level_symbol(input int frame, input int lane, input int pair,
                                               input int second);
    int d1i;
    int d1q;
    int d2i;
    int d2q;
    int delta;
    if (pair >= tx_length[frame] || tx_zero[frame] || pair >= tx_quiet[frame]) begin
      return 24'h000000;
    end
    pair_levels(frame, lane, pair, d1i, d1q, d2i, d2q, delta);
    if (second != 0) begin
      return {12'(256 * d2q), 12'(256 * d2i)};
    end
    return {12'(256 * d1q), 12'(256 * d1i)};
  endfunction

  function automatic logic [23:0] expected_symbol(input int frame, input int lane, input int pair,
                                                  input int second);
    if (judge_levels) begin
      return level_symbol(frame, lane, pair, second);
    end
    if (source_mode == SOURCE_VECTORS) begin
      return vector_symbol(frame, lane, pair, second);
    end
    return identity_symbol(frame, lane, pair, second);
  endfunction

  // place symbol j of a read pair by word j / 16, subcarrier (j % 16) / 4, pair and y1 or y2
  function automatic logic [767:0] expected_group(input int frame, input int group);
    logic [767:0] bits;
    int word;
    int lane;
    int slot;
    for (int j = 0; j < 32; j++) begin
      word = j / 16;
      lane = (j % 16) / 4;
      slot = j % 4;
      bits[24*j +: 24] = expected_symbol(frame, lane, 4 * group + 2 * word + slot / 2, slot % 2);
    end
    return bits;
  endfunction

  function automatic int frame_pairs(input int frame);
    if (source_mode == SOURCE_VECTORS) begin
      if (frame == vector_frames - 1) begin
        return MAX_LINES;
      end
      return vector_frame_length[0][frame];
    end
    // let the last frame run on with the idle zeros behind it
    if (frame == tx_count - 1) begin
      return MAX_LINES;
    end
    return tx_length[frame];
  endfunction

  function automatic int frame_candidates();
    if (source_mode == SOURCE_VECTORS) begin
      return vector_frames;
    end
    return tx_count;
  endfunction

  // drive samples and check the timing error

  function automatic logic [32:0] sample_word(input int lane, input int tick);
    int line;
    if (source_mode == SOURCE_VECTORS) begin
      line = tick - vector_base;
      if (line >= 0 && line < vector_lines) begin
        return in_memory[lane * MAX_LINES + line][32:0];
      end
      return '0;
    end
    if (source_mode == SOURCE_IDENTITY) begin
      return identity_word(lane, tick);
    end
    return '0;
  endfunction

  function automatic int ted_expected(input int lane, input int tick);
    int value;
    value = 0;
    for (int i = 0; i < ted_step_count[lane]; i++) begin
      if (ted_step_tick[lane][i] <= tick) begin
        value = ted_step_value[lane][i];
      end
    end
    return value;
  endfunction

  task automatic add_ted_step(input int lane, input int tick, input int value);
    ted_step_tick[lane][ted_step_count[lane]] = tick;
    ted_step_value[lane][ted_step_count[lane]] = value;
    ted_step_count[lane] = ted_step_count[lane] + 1;
  endtask

  task automatic watch_ted(input int lane, input int tick, input int value);
    case (watch_state[lane])
      1: begin
        if (value != 0) begin
          watch_tick[lane] = tick;
          watch_first[lane] = value;
          watch_state[lane] = 2;
        end else if (tick > watch_from[lane] + 64) begin
          fail($sformatf("ted_error%0d never changed after the offset sample of tick %0d", lane,
                         watch_from[lane]));
        end
      end
      2: begin
        watch_second[lane] = value;
        watch_state[lane] = 3;
      end
      default: begin
        if (value != watch_second[lane]) begin
          fail($sformatf("ted_error%0d = %0d at tick %0d, expected it to hold %0d", lane, value, tick,
                         watch_second[lane]));
        end
      end
    endcase
  endtask

  // give the timing error of an offset pattern pair at stage 11, 0 outside the pattern frame
  function automatic int pattern_ted(input int lane, input int tick);
    int pair;
    if (pattern_frame < 0) begin
      return 0;
    end
    pair = tick - 10 - int'(lane_odd[lane]) - tx_start[lane][pattern_frame] / 2;
    if (pair < 0 || pair >= tx_length[pattern_frame]) begin
      return 0;
    end
    return 4 * (1 + pair % 3);
  endfunction

  // compare ted_error after the edge that captured the word of this tick
  task automatic check_ted(input int tick);
    logic [9:0] got;
    int         line;
    int         want;
    tick_edge[tick % HISTORY_TICKS] = $realtime - RX_DRIVE_NS;
    for (int k = 0; k < 4; k++) begin
      got = ted_pin(k);
      ted_history[k][tick % HISTORY_TICKS] = got;
      if (trace_beats && got != 10'd0) begin
        note($sformatf("tick %0d ted_error%0d %0d", tick, k, signed10(got)));
      end
      if (source_mode == SOURCE_VECTORS) begin
        line = tick - vector_base;
        if (line >= 0 && line < vector_lines) begin
          if (got != ted_memory[k * MAX_LINES + line][9:0]) begin
            fail($sformatf("ted_error%0d after line %0d: got %0d, model %0d", k, line, signed10(got),
                           signed10(ted_memory[k * MAX_LINES + line][9:0])));
          end
        end
      end else if (source_mode == SOURCE_IDENTITY && !judge_levels) begin
        if (watch_state[k] != 0) begin
          watch_ted(k, tick, signed10(got));
        end else if (pattern_frame >= 0 && tick >= pattern_loose_from && tick < pattern_loose_until) begin
          // The switching clock repeats or drops pairs here, so any value of the pattern may appear.
          if (got != 10'd0 && got != 10'd4 && got != 10'd8 && got != 10'd12) begin
            fail($sformatf("ted_error%0d after tick %0d: got %0d across the rate switch, expected 0 to 12",
                           k, tick, signed10(got)));
          end
        end else begin
          want = ted_expected(k, tick) + pattern_ted(k, tick);
          if (signed10(got) != want) begin
            fail($sformatf("ted_error%0d after tick %0d: got %0d, expected %0d", k, tick, signed10(got),
                           want));
          end
        end
      end
    end
  endtask

  // log the times at which a timing error pin moves, which are core_clk edges
  always @(ted_error0 or ted_error1 or ted_error2 or ted_error3) begin
    ted_change_at[ted_change_count % MAX_CHANGES] = $realtime;
    ted_change_count = ted_change_count + 1;
  end

  // A planned switch makes the demux follow core_clk: after the last edge at the old rate it holds its
  // word through the pause and goes on at the new rate from the first edge after it.
  initial begin : sample_driver
    wait (bench_ready);
    forever begin
      if (drive_half) begin
        @(posedge rx_clk_h);
      end else begin
        @(posedge rx_clk_f);
      end
      if ($realtime < drive_resume_ns - 0.05) begin
        continue;
      end
      #(RX_DRIVE_NS);
      check_ted(drive_tick);
      drive_edge_ns = $realtime - RX_DRIVE_NS;
      drive_edge_tick = drive_tick;
      drive_tick = drive_tick + 1;
      if (drive_switch_pending && drive_edge_ns > drive_switch_ns - 0.05) begin
        drive_switch_pending = 1'b0;
        drive_half = drive_switch_half;
        drive_resume_ns = drive_switch_resume_ns;
      end
      for (int k = 0; k < 4; k++) begin
        rx_sample[k] = sample_word(k, drive_tick);
      end
    end
  end

  // check the frames

  function automatic int slice_level(input logic [11:0] value);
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

  // compare the decisions of a symbol with the ideal one turned by quarters of a turn
  function automatic bit decided_as(input logic [23:0] got, input logic [23:0] want, input int quarters);
    int turned_i;
    int turned_q;
    int swap;
    turned_i = signed12(want[11:0]) / 256;
    turned_q = signed12(want[23:12]) / 256;
    for (int n = 0; n < quarters; n++) begin
      swap = turned_i;
      turned_i = -turned_q;
      turned_q = swap;
    end
    return slice_level(got[11:0]) == turned_i && slice_level(got[23:12]) == turned_q;
  endfunction

  // A carrier phase error of a turns y1 by a and y2 by -a, so a quarter turn of y1 is tallied with
  // three quarters of y2. Idle pairs past the frame must leave as exact zeros. The sums fit y1 and y2
  // as a complex gain times the sent symbol.
  task automatic judge_group(input int group, input int beats);
    logic [23:0] got;
    logic [23:0] want;
    int          lane;
    int          slot;
    int          pair;
    bit          right;
    real         got_i;
    real         got_q;
    real         want_i;
    real         want_q;
    for (int j = 0; j < 32; j++) begin
      if (24 * j + 24 <= 256 * beats) begin
        lane = (j % 16) / 4;
        slot = j % 4;
        pair = 4 * group + 2 * (j / 16) + slot / 2;
        got = group_bits[24*j +: 24];
        want = level_symbol(frame_id, lane, pair, slot % 2);
        if (want == 24'h000000) begin
          right = (got == 24'h000000);
        end else begin
          got_i = real'(signed12(got[11:0])) / 256.0;
          got_q = real'(signed12(got[23:12])) / 256.0;
          want_i = real'(signed12(want[11:0])) / 256.0;
          want_q = real'(signed12(want[23:12])) / 256.0;
          judge_fit[frame_id][lane][3 * (slot % 2)] += got_i * want_i + got_q * want_q;
          judge_fit[frame_id][lane][3 * (slot % 2) + 1] += got_q * want_i - got_i * want_q;
          judge_fit[frame_id][lane][3 * (slot % 2) + 2] += want_i * want_i + want_q * want_q;
          right = decided_as(got, want, 0);
          for (int quarters = 0; quarters < 4; quarters++) begin
            if (decided_as(got, want, (slot % 2 == 0) ? quarters : (4 - quarters) % 4)) begin
              judge_turn[frame_id][lane][quarters] = judge_turn[frame_id][lane][quarters] + 1;
            end
          end
        end
        judge_count[frame_id][lane] = judge_count[frame_id][lane] + 1;
        if (!right) begin
          if (judge_wrong[frame_id][lane] == 0) begin
            judge_first[frame_id][lane] = pair;
          end
          judge_last[frame_id][lane] = pair;
          judge_wrong[frame_id][lane] = judge_wrong[frame_id][lane] + 1;
          if (trace_beats) begin
            note($sformatf("frame %0d subcarrier %0d pair %0d y%0d decided wrong: i %0d q %0d, sent %0d %0d",
                           frame_id, lane, pair, slot % 2 + 1, signed12(got[11:0]), signed12(got[23:12]),
                           signed12(want[11:0]) / 256, signed12(want[23:12]) / 256));
          end
        end
      end
    end
  endtask

  // give the fitted gain and turn of y1 or y2 against the sent symbols
  function automatic string judge_fit_text(input int frame, input int lane, input int second);
    real real_part;
    real imag_part;
    real power;
    real_part = judge_fit[frame][lane][3 * second];
    imag_part = judge_fit[frame][lane][3 * second + 1];
    power = judge_fit[frame][lane][3 * second + 2];
    if (power <= 0.0) begin
      return "no symbols";
    end
    return $sformatf("%0.2f at %0.0f degrees", $sqrt(real_part * real_part + imag_part * imag_part) / power,
                     $atan2(imag_part, real_part) * 180.0 / 3.14159265358979);
  endfunction

  // name the quarter turn that explains every decision of a subcarrier in a frame, if there is one
  function automatic string judge_turn_text(input int frame, input int lane);
    string fit;
    fit = $sformatf("fit y1 %s, y2 %s", judge_fit_text(frame, lane, 0), judge_fit_text(frame, lane, 1));
    for (int quarters = 1; quarters < 4; quarters++) begin
      if (judge_turn[frame][lane][quarters] == judge_count[frame][lane]) begin
        return $sformatf("every symbol turned, y1 by %0d and y2 by %0d degrees (%s)", 90 * quarters,
                         -90 * quarters, fit);
      end
    end
    return $sformatf("no single quarter turn (%s)", fit);
  endfunction

  // list the decision errors of every delivered frame and return those of whole frames
  task automatic judge_summary(output int whole_wrong, output string first_wrong);
    string state;
    int    wrong;
    int    count;
    whole_wrong = 0;
    first_wrong = "";
    for (int id = 0; id < tx_count; id++) begin
      if (frame_status[id] != FRAME_NONE) begin
        state = pick(frame_status[id] == FRAME_GOOD, "whole", "cut");
        wrong = 0;
        count = 0;
        for (int k = 0; k < 4; k++) begin
          wrong = wrong + judge_wrong[id][k];
          count = count + judge_count[id][k];
        end
        if (wrong == 0) begin
          note($sformatf("frame %0d (%s rate, %s): all %0d symbols right", id, pick(judge_half[id], "half", "full"),
                         state, count));
        end
        for (int k = 0; k < 4; k++) begin
          if (judge_wrong[id][k] != 0) begin
            note($sformatf("frame %0d (%s rate, %s) subcarrier %0d: %0d of %0d symbols wrong in pairs %0d to %0d, %s",
                           id, pick(judge_half[id], "half", "full"), state, k, judge_wrong[id][k],
                           judge_count[id][k], judge_first[id][k], judge_last[id][k], judge_turn_text(id, k)));
            if (frame_status[id] == FRAME_GOOD) begin
              if (whole_wrong == 0) begin
                first_wrong = $sformatf("frame %0d subcarrier %0d pair %0d", id, k, judge_first[id][k]);
              end
              whole_wrong = whole_wrong + judge_wrong[id][k];
            end
          end
        end
      end
    end
  endtask

  task automatic report_group_mismatch(input int group, input logic [767:0] want, input int beats);
    int word;
    int lane;
    int slot;
    for (int j = 0; j < 32; j++) begin
      if (24 * j + 24 <= 256 * beats && group_bits[24*j +: 24] != want[24*j +: 24]) begin
        word = j / 16;
        lane = (j % 16) / 4;
        slot = j % 4;
        fail($sformatf("frame %0d subcarrier %0d pair %0d y%0d: got i %0d q %0d, expected i %0d q %0d",
                       frame_id, lane, 4 * group + 2 * word + slot / 2, slot % 2 + 1,
                       signed12(group_bits[24*j +: 12]), signed12(group_bits[24*j+12 +: 12]),
                       signed12(want[24*j +: 12]), signed12(want[24*j+12 +: 12])));
      end
    end
    fail($sformatf("frame %0d group %0d differs from the expected beats", frame_id, group));
  endtask

  function automatic bit group_matches(input int frame, input int beats);
    logic [767:0] want;
    want = expected_group(frame, 0);
    for (int b = 0; b < beats; b++) begin
      if (group_bits[256*b +: 256] != want[256*b +: 256]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [255:0] group_low_beat(input int frame);
    logic [767:0] bits;
    bits = expected_group(frame, 0);
    return bits[255:0];
  endfunction

  // Decisions cannot tell the frames apart when a loop has slipped, so frames are taken in order,
  // unless the decisions of the first beats match a later frame and not the next one, which shows a
  // lost frame.
  function automatic int decided_frame(input int beats);
    int          score [3];
    int          count;
    int          lane;
    int          slot;
    logic [23:0] want;
    count = 0;
    for (int c = 0; c < 3; c++) begin
      score[c] = 0;
    end
    for (int j = 0; j < 32; j++) begin
      if (24 * j + 24 <= 256 * beats) begin
        lane = (j % 16) / 4;
        slot = j % 4;
        count = count + 1;
        for (int c = 0; c < 3; c++) begin
          if (last_delivered + 1 + c < tx_count) begin
            want = level_symbol(last_delivered + 1 + c, lane, 2 * (j / 16) + slot / 2, slot % 2);
            if (want != 24'h000000 && decided_as(group_bits[24*j +: 24], want, 0)) begin
              score[c] = score[c] + 1;
            end
          end
        end
      end
    end
    for (int c = 0; c < 3; c++) begin
      if (4 * score[c] >= 3 * count) begin
        return last_delivered + 1 + c;
      end
    end
    return last_delivered + 1;
  endfunction

  task automatic match_frame(input int beats);
    int found;
    found = -1;
    if (judge_levels) begin
      if (last_delivered + 1 >= tx_count) begin
        fail("a frame was delivered after the last one sent");
      end
      if (first_delivered < 0) begin
        first_delivered = last_delivered + 1;
      end
      frame_id = decided_frame(beats);
      if (frame_id != last_delivered + 1 && !allow_gap) begin
        fail($sformatf("frame %0d follows frame %0d: frames were lost", frame_id, last_delivered));
      end
      return;
    end
    for (int id = last_delivered + 1; id < frame_candidates() && found < 0; id++) begin
      if (group_matches(id, beats)) begin
        found = id;
      end
    end
    if (found < 0) begin
      for (int id = 0; id <= last_delivered; id++) begin
        if (group_matches(id, beats)) begin
          fail($sformatf("frame %0d delivered again after frame %0d (stale or repeated)", id,
                         last_delivered));
        end
      end
      if (trace_beats) begin
        for (int id = 0; id < frame_candidates() && id < 3; id++) begin
          note($sformatf("frame %0d starts with %064h", id, group_low_beat(id)));
        end
      end
      fail("delivered frame matches no frame that was sent");
    end
    if (found < min_allowed_frame) begin
      fail($sformatf("frame %0d delivered although it started before the last reset ended", found));
    end
    if (last_delivered >= 0 && found != last_delivered + 1 && !allow_gap) begin
      fail($sformatf("frame %0d follows frame %0d: frames were lost", found, last_delivered));
    end
    if (first_delivered < 0) begin
      first_delivered = found;
    end
    frame_id = found;
  endtask

  // The model lists the open last frame only as far as its pairs left the partitions.
  function automatic bit group_known(input int frame, input int group);
    if (source_mode != SOURCE_VECTORS || frame != vector_frames - 1) begin
      return 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      if (4 * group + 4 > vector_frame_length[k][frame]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_group(input int group, input int beats);
    logic [767:0] want;
    if (frame_id < 0) begin
      match_frame(beats);
    end
    if (4 * group >= frame_pairs(frame_id)) begin
      fail($sformatf("frame %0d runs past its %0d pairs", frame_id, frame_pairs(frame_id)));
    end
    if (!group_known(frame_id, group)) begin
      return;
    end
    if (judge_levels) begin
      judge_group(group, beats);
      return;
    end
    want = expected_group(frame_id, group);
    for (int b = 0; b < beats; b++) begin
      if (group_bits[256*b +: 256] != want[256*b +: 256]) begin
        report_group_mismatch(group, want, beats);
      end
    end
  endtask

  task automatic close_good();
    if (source_mode == SOURCE_VECTORS && frame_id == vector_frames - 1) begin
      fail($sformatf("frame %0d closed although no later frame start was sent", frame_id));
    end
    if (frame_beats != 3 * (frame_pairs(frame_id) / 4)) begin
      fail($sformatf("frame %0d closed after %0d beats, expected %0d", frame_id, frame_beats,
                     3 * (frame_pairs(frame_id) / 4)));
    end
    frame_status[frame_id] = FRAME_GOOD;
    last_delivered = frame_id;
    good_frames = good_frames + 1;
    good_symbols = good_symbols + 8 * frame_pairs(frame_id);
    frame_open = 1'b0;
  endtask

  // The closing beat is zeros, or the rest of a complete even word padded with zeros.
  task automatic close_bad(input logic [255:0] data);
    logic [767:0] want;
    if (frame_beats % 3 != 0) begin
      check_group(frame_beats / 3, frame_beats % 3);
    end
    if (data != '0) begin
      if (frame_beats % 3 != 1 || frame_id < 0 || data[255:128] != '0) begin
        fail("the padded beat that closes a cut frame carries data");
      end
      want = expected_group(frame_id, frame_beats / 3);
      if (!judge_levels && data[127:0] != want[383:256]) begin
        fail($sformatf("the padded beat that closes frame %0d carries data that is not the rest of its word",
                       frame_id));
      end
    end
    if (!allow_bad) begin
      fail($sformatf("frame %0d closed as bad after %0d beats, but no cut was expected", frame_id,
                     frame_beats));
    end
    note($sformatf("cut frame %0d closed after %0d data beats", frame_id, frame_beats));
    if (frame_id >= 0) begin
      frame_status[frame_id] = FRAME_BAD;
      frame_cut_beats[frame_id] = frame_beats;
      last_delivered = frame_id;
    end
    bad_frames = bad_frames + 1;
    frame_open = 1'b0;
  endtask

  task automatic abandon_frame();
    if (frame_open && frame_id >= 0) begin
      frame_status[frame_id] = FRAME_ABANDONED;
      last_delivered = frame_id;
    end
    frame_open = 1'b0;
  endtask

  task automatic take_beat(input logic [255:0] data, input bit last, input logic [1:0] user);
    beat_count = beat_count + 1;
    if (trace_beats) begin
      note($sformatf("beat %0d last %0d user %02b data %064h", beat_count, last, user, data));
    end
    if (!frame_open) begin
      if (!user[0]) begin
        fail("beat outside a frame without tuser[0]");
      end
      frame_open = 1'b1;
      frame_beats = 0;
      frame_id = -1;
    end else if (user[0]) begin
      fail($sformatf("tuser[0] at beat %0d of frame %0d, which was not closed by tlast", frame_beats,
                     frame_id));
    end
    if (user[1] && !last) begin
      fail("tuser[1] on a beat without tlast");
    end
    if (last && user[1]) begin
      close_bad(data);
    end else begin
      group_bits[256*(frame_beats % 3) +: 256] = data;
      frame_beats = frame_beats + 1;
      if (frame_beats % 3 == 0) begin
        check_group(frame_beats / 3 - 1, 3);
      end
      if (last) begin
        close_good();
      end
    end
  endtask

  task automatic reset_checker();
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_status[i] = FRAME_NONE;
    end
    frame_open = 1'b0;
    frame_beats = 0;
    frame_id = -1;
    last_delivered = -1;
    first_delivered = -1;
    min_allowed_frame = 0;
    allow_gap = 1'b0;
    allow_bad = 1'b0;
    good_frames = 0;
    bad_frames = 0;
    good_symbols = 0;
  endtask

  // monitor the AXI stream

  task automatic axi_step();
    if (!host_rst_n) begin
      if (axi_in_reset && m_axis_tvalid) begin
        fail("m_axis_tvalid is high while host_rst_n is asserted");
      end
      axi_in_reset = 1'b1;
      abandon_frame();
      axi_prev_valid = 1'b0;
      m_axis_tready = 1'b1;
      axi_prev_ready = 1'b1;
      return;
    end
    if (axi_in_reset || host_reset_seen) begin
      abandon_frame();
      axi_prev_valid = 1'b0;
      axi_in_reset = 1'b0;
      host_reset_seen = 1'b0;
    end

    // take the beat of the last edge
    if (axi_prev_valid && axi_prev_ready) begin
      take_beat(axi_prev_data, axi_prev_last, axi_prev_user);
    end else if (axi_prev_valid) begin
      if (!m_axis_tvalid || m_axis_tdata != axi_prev_data || m_axis_tlast != axi_prev_last ||
          m_axis_tuser != axi_prev_user) begin
        fail("AXI beat changed or was withdrawn while m_axis_tready was low");
      end
    end

    // A drop holds tready low from the chosen beat of a group on, which decides the word that the
    // packer has read last when it stops. After n beats were taken it waits to send beat n + 2.
    if (ready_mode == READY_DROP && frame_open && frame_beats % 3 == drop_phase) begin
      ready_mode = READY_LOW;
      drop_frame = frame_id;
      drop_beats = frame_beats;
    end
    if (ready_mode == READY_DROP_AT && frame_open && frame_id == drop_frame && frame_beats == drop_beats) begin
      ready_mode = READY_LOW;
    end

    // drive tready for the next edge
    case (ready_mode)
      READY_RANDOM: m_axis_tready = ($urandom_range(99) >= ready_low_percent);
      READY_LOW:    m_axis_tready = 1'b0;
      default:      m_axis_tready = 1'b1;
    endcase
    axi_prev_valid = m_axis_tvalid;
    axi_prev_ready = m_axis_tready;
    axi_prev_last = m_axis_tlast;
    axi_prev_data = m_axis_tdata;
    axi_prev_user = m_axis_tuser;
  endtask

  initial begin : axi_monitor
    wait (bench_ready);
    forever begin
      @(posedge host_clk);
      #(HOST_DRIVE_NS);
      axi_step();
    end
  end

  // run the ring

  function automatic int ring_post(input int hop, input logic [5:0] address, input bit write,
                                   input logic [15:0] data, input int kind, input bit check,
                                   input logic [15:0] want);
    int index;
    index = ring_posted;
    ring_packet[index] = {1'b0, 1'b0, 3'(hop), write, address, data};
    ring_kind[index] = kind;
    ring_check[index] = check;
    ring_want[index] = want;
    ring_state[index] = PACKET_QUEUED;
    ring_posted = ring_posted + 1;
    return index;
  endfunction

  function automatic int ring_post_raw(input logic [27:0] packet, input int kind);
    int index;
    index = ring_posted;
    ring_packet[index] = packet;
    ring_kind[index] = kind;
    ring_check[index] = 1'b0;
    ring_want[index] = 16'h0000;
    ring_state[index] = PACKET_QUEUED;
    ring_posted = ring_posted + 1;
    return index;
  endfunction

  // The hop-0 access of a partition packet lies somewhere between its send and its answer. It must
  // fail when that whole span lies inside a receive reset, and succeed when the span starts well
  // after the last one ended (the synchronizers and the three guard cycles of the node).
  function automatic int partition_verdict(input real sent, input real answered);
    bit enclosed;
    bit settled;
    enclosed = 1'b0;
    settled = 1'b1;
    for (int i = 0; i < rx_reset_count; i++) begin
      if (sent >= rx_reset_assert[i] + 3.0 * 2.0 * RING_HALF_NS && answered <= rx_reset_release[i]) begin
        enclosed = 1'b1;
      end
      if (!(answered < rx_reset_assert[i] || sent > rx_reset_release[i] + 12.0 * 2.0 * RING_HALF_NS)) begin
        settled = 1'b0;
      end
    end
    if (enclosed) begin
      return ANSWER_ERROR;
    end
    if (settled) begin
      return ANSWER_OK;
    end
    return ANSWER_ANY;
  endfunction

  task automatic ring_take_answer(input logic [27:0] answer);
    int          index;
    int          kind;
    logic [27:0] packet;
    string       name;
    if (ring_answered >= ring_sent) begin
      fail($sformatf("ring_out carried %07h with no packet outstanding", answer));
    end
    index = ring_answered;
    packet = ring_packet[index];
    ring_answer[index] = answer;
    ring_state[index] = PACKET_ANSWERED;
    ring_answered = ring_answered + 1;
    name = $sformatf("ring packet %0d (hop %0d addr %02h %s)", index, packet[25:23], packet[21:16],
                     pick(packet[22], "write", "read"));
    kind = ring_kind[index];
    ring_trip[index] = $realtime - ring_sent_at[index];
    if (kind == ANSWER_PARTITION) begin
      kind = partition_verdict(ring_sent_at[index], $realtime);
    end
    if (kind == ANSWER_TED) begin
      check_ted_sample(index, answer, name);
      return;
    end
    if (kind == ANSWER_UNCHANGED) begin
      if (answer != packet) begin
        fail($sformatf("%s came back as %07h, expected it unchanged", name, answer));
      end
      return;
    end
    if (kind == ANSWER_PASS) begin
      if (answer[26] || answer[27] || answer[25:23] != 3'(packet[25:23] - 3'd5) ||
          answer[22:0] != packet[22:0]) begin
        fail($sformatf("%s came back as %07h, expected done=0 and hop %0d", name, answer,
                       3'(packet[25:23] - 3'd5)));
      end
      return;
    end
    if (!answer[26] || answer[25:23] != 3'd0 || answer[22:16] != packet[22:16]) begin
      fail($sformatf("%s came back as %07h: not done or fields changed", name, answer));
    end
    if (answer[27] && answer[15:0] != 16'h0000) begin
      fail($sformatf("%s came back with error and data %04h, expected data 0", name, answer[15:0]));
    end
    case (kind)
      ANSWER_ERROR: begin
        if (!answer[27]) begin
          fail($sformatf("%s succeeded, expected the error bit", name));
        end
      end
      ANSWER_OK: begin
        if (answer[27]) begin
          fail($sformatf("%s came back with the error bit", name));
        end
        if (ring_check[index] && answer[15:0] != ring_want[index]) begin
          fail($sformatf("%s returned %04h, expected %04h", name, answer[15:0], ring_want[index]));
        end
      end
      default: begin
        if (!answer[27] && ring_check[index] && answer[15:0] != ring_want[index]) begin
          fail($sformatf("%s returned %04h, expected %04h", name, answer[15:0], ring_want[index]));
        end
      end
    endcase
  endtask

  // The bank reads in the core cycle in which the synchronized request arrives, and the node lets the
  // answer go only after the acknowledge, the dropped request and the falling acknowledge have crossed.
  // The node raises its request one ring cycle after it took the packet, and two core edges later
  // the request has passed the synchronizer, so the value must be the one the pin showed after the
  // second core edge that follows the request. An edge within 5 ps of the ring edge may count as
  // either side of it.
  task automatic check_ted_sample(input int index, input logic [27:0] answer, input string name);
    int  lane;
    int  tick;
    int  first_tick;
    real taken_ns;
    real request_ns;
    real latest_ns;
    bit  found;
    lane = int'(ring_packet[index][25:23]) - 1;
    if (!answer[26] || answer[27] || answer[25:23] != 3'd0 || answer[22:16] != ring_packet[index][22:16]) begin
      fail($sformatf("%s came back as %07h, expected a successful read", name, answer));
    end
    taken_ns = ring_sent_at[index] - RING_DRIVE_NS + 2.0 * real'(lane + 1) * RING_PERIOD_NS;
    request_ns = taken_ns + RING_PERIOD_NS;
    latest_ns = $realtime - RING_DRIVE_NS - (2.0 * real'(3 - lane) + 1.0 + 5.0) * RING_PERIOD_NS;
    if (latest_ns < taken_ns) begin
      fail($sformatf("%s came back after %0.1f ns, too soon for a handshake", name, ring_trip[index]));
    end

    // find the first core edge after the request
    first_tick = -1;
    tick = drive_tick - 1;
    while (tick >= 0 && tick > drive_tick - HISTORY_TICKS + 2 &&
           tick_edge[tick % HISTORY_TICKS] > request_ns - 0.005) begin
      first_tick = tick;
      tick = tick - 1;
    end
    if (first_tick < 0 || first_tick + 2 >= drive_tick) begin
      fail($sformatf("%s: no core edge recorded after the request at %0.3f ns", name, request_ns));
    end

    // take the second edge, or the third where the first lies at the ring edge
    found = answer[15:0] == 16'(signed10(ted_history[lane][(first_tick + 1) % HISTORY_TICKS]));
    if (tick_edge[first_tick % HISTORY_TICKS] < request_ns + 0.005 &&
        answer[15:0] == 16'(signed10(ted_history[lane][(first_tick + 2) % HISTORY_TICKS]))) begin
      found = 1'b1;
    end
    if (!found) begin
      fail($sformatf("%s returned %0d, ted_error%0d showed %0d after the second core edge at %0.3f ns",
                     name, $signed(answer[15:0]), lane,
                     signed10(ted_history[lane][(first_tick + 1) % HISTORY_TICKS]),
                     tick_edge[(first_tick + 1) % HISTORY_TICKS]));
    end
    if (ted_history[lane][first_tick % HISTORY_TICKS] !=
        ted_history[lane][(first_tick + 1) % HISTORY_TICKS]) begin
      ted_sample_decisive = ted_sample_decisive + 1;
    end
  endtask

  task automatic ring_drop_outstanding();
    for (int i = ring_answered; i < ring_sent; i++) begin
      ring_state[i] = PACKET_DROPPED;
    end
    ring_answered = ring_sent;
  endtask

  task automatic ring_step();
    if (!ring_rst_n) begin
      if (ring_in_reset && (ring_in_ready || ring_out_valid)) begin
        fail("ring_in_ready or ring_out_valid is high while ring_rst_n is asserted");
      end
      ring_in_reset = 1'b1;
      ring_drop_outstanding();
      if (!ring_hold_offer) begin
        ring_in_valid = 1'b0;
      end
      ring_out_ready = 1'b1;
      ring_in_prev_valid = 1'b0;
      ring_out_prev_valid = 1'b0;
      return;
    end
    if (ring_in_reset || ring_reset_seen) begin
      ring_drop_outstanding();
      ring_in_prev_valid = 1'b0;
      ring_out_prev_valid = 1'b0;
      ring_in_reset = 1'b0;
      ring_reset_seen = 1'b0;
    end

    // take the transfers of the last edge
    if (ring_in_prev_valid && ring_in_prev_ready) begin
      ring_state[ring_sent] = PACKET_SENT;
      ring_sent_at[ring_sent] = $realtime;
      ring_sent = ring_sent + 1;
    end
    if (ring_out_prev_valid && ring_out_prev_ready) begin
      ring_take_answer(ring_out_prev_data);
    end

    // catch a stalled ring
    if (ring_answered < ring_sent && $realtime - ring_sent_at[ring_answered] > RING_STALL_NS) begin
      fail($sformatf("ring packet %0d has not come back after %0.0f ns", ring_answered, RING_STALL_NS));
    end
    if (ring_in_valid && $realtime - ring_offered_at > RING_STALL_NS) begin
      fail($sformatf("ring_in has not taken packet %0d for %0.0f ns", ring_sent, RING_STALL_NS));
    end

    // drive the next edge
    if (ring_sent < ring_posted && (!ring_in_valid || ring_in_prev_ready)) begin
      ring_offered_at = $realtime;
    end
    ring_in_valid = (ring_sent < ring_posted);
    ring_in_data = ring_in_valid ? ring_packet[ring_sent] : 28'h0000000;
    ring_out_ready = ($urandom_range(99) < ring_ready_percent);
    ring_in_prev_valid = ring_in_valid;
    ring_in_prev_ready = ring_in_ready;
    ring_out_prev_valid = ring_out_valid;
    ring_out_prev_ready = ring_out_ready;
    ring_out_prev_data = ring_out_data;
  endtask

  initial begin : ring_driver
    wait (bench_ready);
    forever begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      ring_step();
    end
  end

  // A reset must close a handshake at once, not at the next clock edge, so while these checks are on
  // the ports are judged from the instant the reset falls and at every edge while it is held.
  always @(negedge ring_rst_n or posedge ring_in_ready) begin
    if (ring_strict) begin
      #(0.001);
      if (!ring_rst_n && ring_in_ready) begin
        fail("ring_in_ready is high while ring_rst_n is asserted");
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_strict && !ring_rst_n && ring_in_valid && ring_in_ready) begin
      fail("ring_in took a packet while ring_rst_n was asserted");
    end
  end

  always @(negedge host_rst_n or posedge m_axis_tvalid) begin
    if (host_strict) begin
      #(0.001);
      if (!host_rst_n && m_axis_tvalid) begin
        fail("m_axis_tvalid is high while host_rst_n is asserted");
      end
    end
  end

  always @(posedge host_clk) begin
    if (host_strict && !host_rst_n && m_axis_tvalid && m_axis_tready) begin
      fail("a beat was transferred while host_rst_n was asserted");
    end
  end

  // count the ring_clk edges after one time up to and including another
  function automatic int ring_edges_between(input real from_ns, input real to_ns);
    real first_edge;
    first_edge = RING_START_NS + RING_HALF_NS;
    return int'($floor((to_ns - first_edge + 0.001) / RING_PERIOD_NS)) -
           int'($floor((from_ns - first_edge + 0.001) / RING_PERIOD_NS));
  endfunction

  task automatic ring_wait(input int index);
    real limit;
    limit = $realtime + 2.0 * RING_STALL_NS;
    while (ring_state[index] == PACKET_QUEUED || ring_state[index] == PACKET_SENT) begin
      @(posedge ring_clk);
      if ($realtime > limit) begin
        fail($sformatf("ring packet %0d did not come back", index));
      end
    end
  endtask

  task automatic ring_wait_all();
    if (ring_posted > 0) begin
      ring_wait(ring_posted - 1);
    end
  endtask

  task automatic ring_read(input int hop, input logic [5:0] address, output logic [15:0] data);
    int index;
    index = ring_post(hop, address, 1'b0, 16'h0000, ANSWER_OK, 1'b0, 16'h0000);
    ring_wait(index);
    data = ring_answer[index][15:0];
  endtask

  task automatic ring_expect(input int hop, input logic [5:0] address, input logic [15:0] want);
    int index;
    index = ring_post(hop, address, 1'b0, 16'h0000, ANSWER_OK, 1'b1, want);
    ring_wait(index);
  endtask

  // read TED into an empty ring, so the node's timing follows from the send and answer times
  task automatic sample_ted(input int lane);
    int index;
    ring_wait_all();
    index = ring_post(lane + 1, SC_TED, 1'b0, 16'h0000, ANSWER_TED, 1'b0, 16'h0000);
    ring_wait(index);
  endtask

  task automatic ring_write(input int hop, input logic [5:0] address, input logic [15:0] data);
    int index;
    index = ring_post(hop, address, 1'b1, data, ANSWER_OK, 1'b1, data);
    ring_wait(index);
  endtask

  task automatic wait_rate(input bit half);
    logic [15:0] status;
    for (int i = 0; i < 60; i++) begin
      ring_read(0, TOP_STATUS, status);
      if (status[0] == half) begin
        return;
      end
    end
    fail($sformatf("STATUS never showed %s rate at the mux", pick(half, "half", "full")));
  endtask

  // apply the resets

  task automatic assert_rx_reset();
    rx_rst_n = 1'b0;
    rx_reset_assert[rx_reset_count] = $realtime;
    rx_reset_release[rx_reset_count] = 1.0e12;
    rx_reset_count = rx_reset_count + 1;
  endtask

  task automatic release_rx_reset();
    rx_rst_n = 1'b1;
    rx_reset_release[rx_reset_count - 1] = $realtime;
  endtask

  task automatic assert_host_reset();
    host_rst_n = 1'b0;
    host_reset_seen = 1'b1;
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    ring_reset_seen = 1'b1;
  endtask

  // Put every driver, checker and model of the bench back to its start values, so that a test that
  // follows another in one run starts clean. The core cycle count and the pin records indexed by it
  // run on, and the vectors stay loaded because run_vectors reads them before the bring-up.
  task automatic restore_bench();

    // idle the sample drivers
    source_mode = SOURCE_IDLE;
    drive_half = 1'b0;
    for (int k = 0; k < 4; k++) begin
      rx_sample[k] = '0;
      lane_skew[k] = 0;
      lane_odd[k] = 1'b0;
      lane_frame[k] = -1;
      lane_w_from[k] = 1 << 30;
      for (int j = 0; j < 4; j++) begin
        lane_w[k][j] = 0;
      end
    end

    // forget the sent frames and offsets
    tx_count = 0;
    perturb_count = 0;
    raw_frame = -1;
    weak_first = -1;
    pattern_frame = -1;
    pattern_loose_from = 0;
    pattern_loose_until = 0;

    // clear the timing error expectations
    for (int k = 0; k < 4; k++) begin
      ted_step_count[k] = 0;
      watch_state[k] = 0;
      watch_from[k] = 0;
      watch_tick[k] = 0;
      watch_first[k] = 0;
      watch_second[k] = 0;
    end

    // stop the carrier and the decision tally
    live_switch = 1'b0;
    carrier_ghz = 0.0;
    carrier_from_ns = 0.0;
    carrier_ramp_ns = 1.0;
    carrier_gain = 1.0;
    for (int k = 0; k < 4; k++) begin
      carrier_start_turns[k] = 0.0;
    end
    judge_levels = 1'b0;
    for (int id = 0; id < MAX_FRAMES; id++) begin
      judge_half[id] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        judge_count[id][k] = 0;
        judge_wrong[id][k] = 0;
        judge_first[id][k] = 0;
        judge_last[id][k] = 0;
        for (int sum = 0; sum < 6; sum++) begin
          judge_fit[id][k][sum] = 0.0;
        end
        for (int quarters = 0; quarters < 4; quarters++) begin
          judge_turn[id][k][quarters] = 0;
        end
      end
    end

    // reset the stream monitor
    m_axis_tready = 1'b1;
    ready_mode = READY_HIGH;
    ready_low_percent = 0;
    drop_phase = 0;
    drop_frame = -1;
    drop_beats = 0;
    axi_prev_valid = 1'b0;
    axi_prev_ready = 1'b1;
    axi_in_reset = 1'b0;
    host_reset_seen = 1'b1;
    beat_count = 0;
    reset_checker();

    // empty the ring log
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    ring_posted = 0;
    ring_sent = 0;
    ring_answered = 0;
    ring_in_prev_valid = 1'b0;
    ring_out_prev_valid = 1'b0;
    ring_ready_percent = 100;
    ring_in_reset = 1'b0;
    ring_reset_seen = 1'b1;
    ring_offered_at = 0.0;
    ring_strict = 1'b0;
    ring_hold_offer = 1'b0;
    host_strict = 1'b0;
    ted_sample_decisive = 0;
    rx_reset_count = 0;
  endtask

  task automatic bring_up(input bit half);
    restore_bench();
    note($sformatf("bring-up at %s rate", pick(half, "half", "full")));
    assert_rx_reset();
    assert_host_reset();
    assert_ring_reset();
    #(200.0);
    ring_rst_n = 1'b1;
    #(40.0);
    if (half) begin
      ring_write(0, TOP_RATE, 16'h0001);
    end
    release_rx_reset();
    host_rst_n = 1'b1;
    ring_expect(0, TOP_ID, 16'hd570);
    ring_expect(0, TOP_RATE, {15'h0000, half});
    wait_rate(half);
    drive_half = half;
    wait_tick(drive_tick + 8);
  endtask

  // read the partition registers

  task automatic read_defaults();
    logic [15:0] id;
    logic [15:0] first_id;
    for (int k = 0; k < 4; k++) begin
      ring_read(k + 1, SC_ID, id);
      if (id[15:8] != 8'hd5 || id[7:4] != 4'h0 || id[3:0] < 4'd2 || id[3:0] > 4'd8) begin
        fail($sformatf("ID of subcarrier %0d reads %04h", k, id));
      end
      if (k == 0) begin
        first_id = id;
      end else if (id != first_id) begin
        fail($sformatf("ID of subcarrier %0d reads %04h, subcarrier 0 %04h", k, id, first_id));
      end
      ring_expect(k + 1, SC_CONTROL, 16'h0000);
      ring_read(k + 1, SC_MU, default_mu[k]);
      ring_read(k + 1, SC_CPR_GAIN, default_cpr_gain[k]);
      ring_read(k + 1, SC_TED_GAIN, default_ted_gain[k]);
      if (default_mu[k][15:4] != 0 || default_cpr_gain[k][15:9] != 0 || default_ted_gain[k][15:9] != 0) begin
        fail($sformatf("gain registers of subcarrier %0d read with bits above their fields", k));
      end
    end
    note($sformatf("partition ID %04h, MU %0d, CPR gain %03h, TED gain %03h", first_id, default_mu[0],
                   default_cpr_gain[0], default_ted_gain[0]));
  endtask

  task automatic expect_registers(input int lane, input logic [15:0] control, input logic [15:0] mu,
                                  input logic [15:0] cpr_gain, input logic [15:0] ted_gain);
    int index;
    index = ring_post(lane + 1, SC_CONTROL, 1'b0, 16'h0000, ANSWER_OK, 1'b1, control);
    index = ring_post(lane + 1, SC_MU, 1'b0, 16'h0000, ANSWER_OK, 1'b1, mu);
    index = ring_post(lane + 1, SC_CPR_GAIN, 1'b0, 16'h0000, ANSWER_OK, 1'b1, cpr_gain);
    index = ring_post(lane + 1, SC_TED_GAIN, 1'b0, 16'h0000, ANSWER_OK, 1'b1, ted_gain);
    ring_wait(index);
  endtask

  // expect the reset estimate, no rotation and no timing error
  task automatic expect_rest_state(input int lane);
    int index;
    index = ring_post(lane + 1, SC_W1_I, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0400);
    index = ring_post(lane + 1, SC_W1_Q, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
    index = ring_post(lane + 1, SC_W2_I, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
    index = ring_post(lane + 1, SC_W2_Q, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
    index = ring_post(lane + 1, SC_PHASE, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
    index = ring_post(lane + 1, SC_FREQ, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
    index = ring_post(lane + 1, SC_STATUS, 1'b0, 16'h0000, ANSWER_OK, 1'b1, {14'h0000, lane_odd[lane], 1'b1});
    ring_wait(index);
  endtask

  // check the delivery

  task automatic wait_frame(input int id, input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (frame_status[id] == FRAME_NONE) begin
      @(posedge host_clk);
      if ($realtime > limit) begin
        fail($sformatf("frame %0d was not delivered within %0.0f ns", id, timeout_ns));
      end
    end
  endtask

  task automatic expect_good(input int first, input int last);
    for (int id = first; id <= last; id++) begin
      if (frame_status[id] != FRAME_GOOD) begin
        fail($sformatf("frame %0d was %s, expected it whole", id,
                       pick(frame_status[id] == FRAME_NONE, "not delivered",
                            pick(frame_status[id] == FRAME_BAD, "cut", "abandoned"))));
      end
    end
  endtask

  task automatic expect_not_good(input int id);
    if (frame_status[id] == FRAME_GOOD) begin
      fail($sformatf("frame %0d went through whole, expected a cut", id));
    end
  endtask

  task automatic finish_identity_run(input int last_id);
    wait_frame(last_id, 20000.0);
    ring_wait_all();
    note($sformatf("%0d frames whole, %0d cut, %0d beats", good_frames, bad_frames, beat_count));
  endtask

  // load and play the vectors

  task automatic load_vectors(input string scenario);
    string path;
    int    lines [4];
    int    ted_lines;
    int    sym_lines;
    int    count;
    int    start;
    bit    marks [3];

    note($sformatf("loading tests/cases/%s", scenario));
    for (int i = 0; i < 4 * MAX_LINES; i++) begin
      in_memory[i] = 36'h800000000;
      ted_memory[i] = 16'h8000;
      sym_memory[i] = 52'h8000000000000;
    end
    for (int k = 0; k < 4; k++) begin
      path = $sformatf("tests/cases/%s/sc%0d_in.hex", scenario, k);
      $readmemh(path, in_memory, k * MAX_LINES);
      path = $sformatf("tests/cases/%s/sc%0d_ted.hex", scenario, k);
      $readmemh(path, ted_memory, k * MAX_LINES);
      path = $sformatf("tests/cases/%s/sc%0d_sym.hex", scenario, k);
      $readmemh(path, sym_memory, k * MAX_LINES);
    end

    // count the lines of each file
    for (int k = 0; k < 4; k++) begin
      lines[k] = 0;
      while (lines[k] < MAX_LINES && !in_memory[k * MAX_LINES + lines[k]][35]) begin
        lines[k] = lines[k] + 1;
      end
      ted_lines = 0;
      while (ted_lines < MAX_LINES && !ted_memory[k * MAX_LINES + ted_lines][15]) begin
        ted_lines = ted_lines + 1;
      end
      if (lines[k] == 0 || lines[k] >= MAX_LINES) begin
        fail($sformatf("tests/cases/%s/sc%0d_in.hex is missing, empty or too long", scenario, k));
      end
      if (ted_lines != lines[k] || lines[k] != lines[0]) begin
        fail($sformatf("tests/cases/%s: subcarrier %0d has %0d input and %0d ted lines, subcarrier 0 %0d",
                       scenario, k, lines[k], ted_lines, lines[0]));
      end
    end
    vector_lines = lines[0];

    // split the output pairs into frames at their sof flags
    for (int k = 0; k < 4; k++) begin
      sym_lines = 0;
      while (sym_lines < MAX_LINES && !sym_memory[k * MAX_LINES + sym_lines][51]) begin
        sym_lines = sym_lines + 1;
      end
      count = 0;
      for (int n = 0; n < sym_lines; n++) begin
        if (sym_memory[k * MAX_LINES + n][48]) begin
          if (count > 0) begin
            vector_frame_length[k][count-1] = n - vector_frame_start[k][count-1];
          end
          vector_frame_start[k][count] = n;
          count = count + 1;
        end
      end
      if (count < 3) begin
        fail($sformatf("tests/cases/%s/sc%0d_sym.hex holds fewer than three frames", scenario, k));
      end
      vector_frame_length[k][count-1] = sym_lines - vector_frame_start[k][count-1];
      if (k == 0) begin
        vector_frames = count;
      end else if (count != vector_frames) begin
        fail($sformatf("tests/cases/%s: subcarrier %0d has %0d frames, subcarrier 0 %0d", scenario, k,
                       count, vector_frames));
      end
    end
    for (int f = 0; f < vector_frames - 1; f++) begin
      for (int k = 0; k < 4; k++) begin
        if (vector_frame_length[k][f] != vector_frame_length[0][f] || vector_frame_length[k][f] % 4 != 0) begin
          fail($sformatf("tests/cases/%s: frame %0d has %0d pairs on subcarrier %0d", scenario, f,
                         vector_frame_length[k][f], k));
        end
      end
    end

    // find the frame starts at the sample pins by the marker rule
    for (int k = 0; k < 4; k++) begin
      count = 0;
      for (int n = 2; n < vector_lines; n++) begin
        marks[0] = in_memory[k * MAX_LINES + n][32];
        marks[1] = in_memory[k * MAX_LINES + n - 1][32];
        marks[2] = in_memory[k * MAX_LINES + n - 2][32];
        if (marks[1] && !marks[2]) begin
          start = 2 * n + int'(marks[0]);
          if (count == 0) begin
            vector_odd[k] = marks[0];
          end
          if (k == 0 && count < MAX_FRAMES) begin
            vector_input_start[count] = start;
          end
          count = count + 1;
        end
      end
      if (k == 0) begin
        vector_input_frames = count;
      end
    end
    note($sformatf("%0d lines, %0d frames, first frame %0d pairs", vector_lines, vector_frames,
                   vector_frame_length[0][0]));
  endtask

  task automatic run_vectors(input string scenario, input bit half);
    logic [15:0] cuts_before;
    logic [15:0] cuts_after;
    logic [15:0] status;
    int          index;
    int          last_closed;
    real         cycles;
    real         figure;

    load_vectors(scenario);
    bring_up(half);
    read_defaults();
    ring_read(0, TOP_CUTS, cuts_before);

    // play the model's streams from line 0
    vector_base = drive_tick + 120;
    source_mode = SOURCE_VECTORS;
    note($sformatf("vectors start at tick %0d", vector_base));
    wait_tick(vector_base);
    $display("FIGURE traffic_start_ns %0.1f", $realtime);

    // read TED alone in the ring and match it to the pin
    wait_tick(vector_base + vector_lines / 4);
    note("TED reads of every partition against ted_error");
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 4; k++) begin
        sample_ted(k);
      end
    end
    note($sformatf("%0d of 12 TED reads fell where the pin moved between the first and second core edge",
                   ted_sample_decisive));

    // read the status in mid-traffic
    wait_tick(vector_base + vector_lines / 2);
    note("status reads in mid-traffic");
    ring_read(0, TOP_STATUS, status);
    if (status != {14'h0000, 1'b1, half}) begin
      fail($sformatf("top STATUS reads %04h in mid-traffic, expected writers running and %s rate", status,
                     pick(half, "half", "full")));
    end
    for (int k = 0; k < 4; k++) begin
      index = ring_post(k + 1, SC_STATUS, 1'b0, 16'h0000, ANSWER_OK, 1'b1, {14'h0000, vector_odd[k], 1'b1});
      index = ring_post(k + 1, SC_W1_I, 1'b0, 16'h0000, ANSWER_OK, 1'b0, 16'h0000);
      index = ring_post(k + 1, SC_W2_Q, 1'b0, 16'h0000, ANSWER_OK, 1'b0, 16'h0000);
      index = ring_post(k + 1, SC_PHASE, 1'b0, 16'h0000, ANSWER_OK, 1'b0, 16'h0000);
      index = ring_post(k + 1, SC_TED, 1'b0, 16'h0000, ANSWER_OK, 1'b0, 16'h0000);
    end
    ring_wait_all();

    // wait for the last listed frame, which the partial one behind it closes
    last_closed = vector_frames - 2;
    wait_tick(vector_base + vector_lines);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    wait_frame(last_closed, 20000.0);
    ring_read(0, TOP_CUTS, cuts_after);
    if (cuts_after != cuts_before) begin
      fail($sformatf("CUTS went from %0d to %0d during the run", cuts_before, cuts_after));
    end

    // expect every complete frame from the first one delivered
    if (first_delivered < 0) begin
      fail("no frame was delivered");
    end
    if (first_delivered > 1) begin
      fail($sformatf("output began only at frame %0d", first_delivered));
    end
    expect_good(first_delivered, last_closed);
    if (bad_frames != 0) begin
      fail("a frame was cut");
    end
    note($sformatf("frames %0d to %0d whole and bit exact, %0d beats", first_delivered, last_closed,
                   beat_count));

    // divide the symbols delivered by the input cycles that carried them
    if (vector_input_frames != vector_frames) begin
      fail($sformatf("%0d frame starts at the sample pins against %0d output frames", vector_input_frames,
                     vector_frames));
    end
    cycles = real'(vector_input_start[last_closed + 1] - vector_input_start[first_delivered]) / 2.0;
    figure = real'(good_symbols) / cycles;
    $display("FIGURE symbols_per_cycle %0.3f", figure);
  endtask

  // define the runs

  // size the rate-change checks
  localparam int RATE_SKEW_ROUNDS = 4;
  localparam int MAX_CHECKS = 128;

  // name the expected outcomes of a frame
  localparam int CHECK_RIGHT  = 0;
  localparam int CHECK_CUT    = 1;
  localparam int CHECK_LOST   = 2;
  localparam int CHECK_EITHER = 3;

  // list the frames to judge and the part of the run
  bit    switch_flip [4] = '{4{1'b0}};
  string run_part;
  int    check_count = 0;
  int    check_kind  [MAX_CHECKS];
  int    check_first [MAX_CHECKS];
  int    check_last  [MAX_CHECKS];
  string check_what  [MAX_CHECKS];

  // Switches placed against the receive clocks. A RATE write taken at a ring_clk edge of class c,
  // which lies (2c + 1) / 4 of an rx_clk_f period after a rising edge of rx_clk_h, repeats the same
  // switch, so the edges around its pause are learned once from the timing error pins and then
  // predicted for every later write of that class.
  int  place_class = -1;
  real lead_last  [2][4];
  real lead_first [2][4];
  bit  lead_known [2][4] = '{'{4{1'b0}}, '{4{1'b0}}};
  real pause_last_ns  [2];
  real pause_first_ns [2];

  // size the pause checks
  localparam real PAUSE_TOLERANCE_NS = 0.003;

  // give the pause of core_clk, 7 rx_clk_f periods into half rate and 4 out of it
  function automatic real exact_pause_ns(input bit into_half);
    return into_half ? 14.0 * RX_F_HALF_NS + rx_h_skew_ns : 8.0 * RX_F_HALF_NS - rx_h_skew_ns;
  endfunction

  // Give the last core edge before the time at which a timing error pin moved, and the first such
  // edge after it, or -1 where the log holds none.
  task automatic ted_edges_around(input real at_ns, output real before_ns, output real after_ns);
    real edge_ns;
    int  first;
    before_ns = -1.0;
    after_ns = -1.0;
    first = (ted_change_count > MAX_CHANGES) ? ted_change_count - MAX_CHANGES : 0;
    for (int i = first; i < ted_change_count; i++) begin
      edge_ns = ted_change_at[i % MAX_CHANGES];
      if (edge_ns < at_ns) begin
        before_ns = edge_ns;
      end else if (after_ns < 0.0) begin
        after_ns = edge_ns;
      end
    end
  endtask

  function automatic int ring_class(input real edge_ns);
    real phase;
    phase = edge_ns - RX_F_HALF_NS;
    phase = phase - 4.0 * RX_F_HALF_NS * $floor(phase / (4.0 * RX_F_HALF_NS));
    return int'($floor(phase / RX_F_HALF_NS));
  endfunction

  // give the first ring_clk rising edge of the class at or after the time
  function automatic real ring_edge_of_class(input real after_ns, input int class_index);
    real edge_ns;
    edge_ns = ring_rise_ns;
    while (edge_ns < after_ns - 0.001 || ring_class(edge_ns) != class_index) begin
      edge_ns = edge_ns + ring_period_ns;
    end
    return edge_ns;
  endfunction

  // Offer the write so that ring_in takes it at the edge, into an empty ring, and check that it did.
  task automatic post_rate_at(input bit half, input real edge_ns, output int index, output real take_ns);
    ring_wait_all();
    if (edge_ns - ring_period_ns + 0.5 < $realtime) begin
      fail("a placed RATE write was planned too late");
    end
    #(edge_ns - ring_period_ns + 0.5 - $realtime);
    index = ring_post(0, TOP_RATE, 1'b1, {15'h0000, half}, ANSWER_OK, 1'b1, {15'h0000, half});
    ring_wait(index);
    take_ns = ring_sent_at[index] - RING_DRIVE_NS;
    if (take_ns < edge_ns - 0.01 || take_ns > edge_ns + 0.01) begin
      fail($sformatf("ring_in took the RATE write at %0.3f ns, planned for %0.3f ns", take_ns, edge_ns));
    end
  endtask

  // Keep the last edge before the pause and the first after it, counted from the take of the write.
  // A second measurement of the same class must agree with the first.
  task automatic learn_lead(input bit half, input int class_index, input real take_ns);
    real last_lead;
    real first_lead;
    last_lead = pause_last_ns[0] - take_ns;
    first_lead = pause_first_ns[0] - take_ns;
    if (lead_known[half][class_index] && (last_lead < lead_last[half][class_index] - 0.01 ||
        last_lead > lead_last[half][class_index] + 0.01 || first_lead < lead_first[half][class_index] - 0.01 ||
        first_lead > lead_first[half][class_index] + 0.01)) begin
      fail($sformatf("a switch to %s rate of class %0d paused from %0.3f to %0.3f ns after the write, before from %0.3f to %0.3f ns",
                     pick(half, "half", "full"), class_index, last_lead, first_lead, lead_last[half][class_index],
                     lead_first[half][class_index]));
    end
    lead_last[half][class_index] = last_lead;
    lead_first[half][class_index] = first_lead;
    lead_known[half][class_index] = 1'b1;
    note($sformatf("a write of class %0d pauses core_clk from %0.3f to %0.3f ns after ring_in takes it", class_index,
                   last_lead, first_lead));
  endtask

  // Idle samples ride on an open frame of zeros across a rate switch, so samples that the switching
  // clock repeats or drops are zeros as well. A bounce writes the other rate first, back to back.
  // With measure set, the frame across the switch carries the offset pattern instead of zeros, so
  // that the timing error pins move at every core edge and show the pause of core_clk. A live switch
  // sends data up to shortly before the write instead, so that the loops track until then. A placed
  // write is taken at the next ring_clk edge of place_class.
  task automatic switch_rate(input bit half, input bit bounce, input bit measure, output int zero_id);
    int  index;
    int  settled;
    int  end_tick;
    int  wanted;
    int  tail;
    real write_ns;
    real take_ns;
    zero_id = schedule_frame(1 << 20, !measure && !live_switch, -1);
    tx_pattern[zero_id] = measure;
    for (int k = 0; k < 4; k++) begin
      if (switch_flip[k]) begin
        flip_phase(k, zero_id);
      end
    end
    switch_flip = '{4{1'b0}};

    // A live frame carries data until at least 10 pairs before the write on every subcarrier and
    // zeros after it, because the bench follows the new rate only once the write has come back. The
    // zeros give the loops no error, so the first frame after the switch shows the phase that the
    // switch left.
    if (live_switch) begin
      tx_quiet[zero_id] = 140;
    end
    wait_tick(frame_first_tick(zero_id));
    if (measure) begin
      pattern_frame = zero_id;
      pattern_loose_from = 1 << 30;
      pattern_loose_until = 1 << 30;
    end
    wait_tick(frame_last_tick(zero_id) + 150);
    allow_gap = 1'b1;
    allow_bad = 1'b1;
    note($sformatf("switch to %s rate%s", pick(half, "half", "full"), pick(bounce, " through a bounced write", "")));
    pattern_loose_from = drive_tick;
    write_ns = $realtime;
    take_ns = -1.0;
    if (bounce) begin
      index = ring_post(0, TOP_RATE, 1'b1, {15'h0000, !half}, ANSWER_OK, 1'b1, {15'h0000, !half});
    end else if (ring_locked && place_class >= 0) begin
      post_rate_at(half, ring_edge_of_class($realtime + 2.0 * ring_period_ns, place_class), index, take_ns);
    end
    if (take_ns < 0.0) begin
      index = ring_post(0, TOP_RATE, 1'b1, {15'h0000, half}, ANSWER_OK, 1'b1, {15'h0000, half});
    end
    ring_wait(index);
    settled = 0;
    wanted = live_switch ? 1 : 3;
    for (int i = 0; i < 60 && settled < wanted; i++) begin
      index = ring_post(0, TOP_STATUS, 1'b0, 16'h0000, ANSWER_OK, 1'b0, 16'h0000);
      ring_wait(index);
      settled = (ring_answer[index][0] == half) ? settled + 1 : 0;
    end
    if (settled < wanted) begin
      fail($sformatf("STATUS never settled at %s rate", pick(half, "half", "full")));
    end
    if (measure) begin
      check_pauses(write_ns, $realtime, half, bounce);
      if (take_ns >= 0.0) begin
        learn_lead(half, place_class, take_ns);
      end
    end
    drive_half = half;
    tail = live_switch ? 40 : 200;
    tx_length[zero_id] = ((drive_tick + tail - frame_first_tick(zero_id)) / 4 + 1) * 4;

    // judge the timing error exactly again once the next frame has reached stage 11
    end_tick = 0;
    for (int k = 0; k < 4; k++) begin
      if ((tx_start[k][zero_id] + 2 * tx_length[zero_id]) / 2 > end_tick) begin
        end_tick = (tx_start[k][zero_id] + 2 * tx_length[zero_id]) / 2;
      end
    end
    pattern_loose_until = end_tick + 14;
  endtask

  // Every gap between two edges that moved a timing error pin is a core_clk period, except the pause
  // of each switch, which must be exact. No period is shorter than rx_clk_f.
  task automatic check_pauses(input real from_ns, input real to_ns, input bit half, input bit bounce);
    real last;
    real gap;
    real edge_ns;
    real pauses [2];
    int  first;
    int  count;
    bit  into_half;
    last = -1.0;
    count = 0;
    first = (ted_change_count > MAX_CHANGES) ? ted_change_count - MAX_CHANGES : 0;
    for (int i = first; i < ted_change_count; i++) begin
      edge_ns = ted_change_at[i % MAX_CHANGES];
      if (edge_ns >= from_ns && edge_ns <= to_ns) begin
        gap = edge_ns - last;
        if (last >= 0.0 && gap > 0.001) begin
          if (gap < 2.0 * RX_F_HALF_NS - 0.01) begin
            fail($sformatf("core_clk period of %0.3f ns at %0.3f ns", gap, edge_ns));
          end
          if (gap > 4.0 * RX_F_HALF_NS + 0.05) begin
            if (count < 2) begin
              pauses[count] = gap;
              pause_last_ns[count] = last;
              pause_first_ns[count] = edge_ns;
            end
            count = count + 1;
            note($sformatf("core_clk paused for %0.3f ns before %0.3f ns", gap, edge_ns));
          end
        end
        last = edge_ns;
      end
    end
    if (count != (bounce ? 2 : 1)) begin
      fail($sformatf("core_clk paused %0d times in the switch, expected %0d", count, bounce ? 2 : 1));
    end
    for (int j = 0; j < count; j++) begin
      into_half = (bounce && j == 0) ? !half : half;
      if (pauses[j] < exact_pause_ns(into_half) - PAUSE_TOLERANCE_NS ||
          pauses[j] > exact_pause_ns(into_half) + PAUSE_TOLERANCE_NS) begin
        fail($sformatf("core_clk paused for %0.3f ns on the switch to %s rate, expected %0.3f ns", pauses[j],
                       pick(into_half, "half", "full"), exact_pause_ns(into_half)));
      end
    end
  endtask

  task automatic run_ratechange();
    int          first;
    int          zero [5];
    int          last_id;
    logic [15:0] cuts_before;
    logic [15:0] cuts_after;

    bring_up(1'b0);
    read_defaults();
    ring_read(0, TOP_CUTS, cuts_before);

    // hold the estimate and the phase, and set the timing gains for the offset pattern
    for (int k = 0; k < 4; k++) begin
      ring_write(k + 1, SC_CONTROL, 16'h0003);
      ring_write(k + 1, SC_TED_GAIN, {7'h00, 5'd31, 4'd10});
    end
    start_identity(0, 9, 30, 51, 1'b0, 1'b1, 1'b0, 1'b1);
    schedule_frames(3, 256, drive_tick + 120, first);

    // The first two switches and the last two are placed, in classes 0 and 2, and teach the bench the
    // pause of each for the frame start sweep.
    place_class = 0;
    switch_rate(1'b1, 1'b0, 1'b1, zero[0]);
    schedule_frames(3, 256, -1, first);
    note($sformatf("half-rate frames from frame %0d at tick %0d", first, frame_first_tick(first)));

    switch_rate(1'b0, 1'b0, 1'b1, zero[1]);
    schedule_frames(2, 256, -1, first);
    note($sformatf("full-rate frames from frame %0d at tick %0d", first, frame_first_tick(first)));

    place_class = -1;
    switch_rate(1'b0, 1'b1, 1'b1, zero[2]);
    schedule_frames(2, 256, -1, first);
    note($sformatf("full-rate frames from frame %0d at tick %0d", first, frame_first_tick(first)));

    place_class = 2;
    switch_rate(1'b1, 1'b0, 1'b1, zero[3]);
    schedule_frames(2, 256, -1, first);
    switch_rate(1'b0, 1'b0, 1'b1, zero[4]);
    schedule_frames(2, 256, -1, first);
    last_id = schedule_frame(256, 1'b0, -1);
    place_class = -1;
    note($sformatf("full-rate frames from frame %0d at tick %0d", first, frame_first_tick(first)));

    finish_identity_run(last_id - 1);
    expect_good(0, zero[0] - 1);
    expect_not_good(zero[0]);
    expect_good(zero[0] + 1, zero[1] - 1);
    expect_not_good(zero[1]);
    expect_good(zero[1] + 1, zero[2] - 1);
    expect_good(zero[2] + 1, zero[3] - 1);
    expect_not_good(zero[3]);
    expect_good(zero[3] + 1, zero[4] - 1);
    expect_not_good(zero[4]);
    expect_good(zero[4] + 1, last_id - 1);
    expect_rate(1'b0);
    ring_read(0, TOP_CUTS, cuts_after);
    if (16'(cuts_after - cuts_before) < 16'd4) begin
      fail($sformatf("CUTS went from %0d to %0d over four rate changes", cuts_before, cuts_after));
    end
    note($sformatf("CUTS %0d -> %0d, every symbol exact, ted_error steady", cuts_before, cuts_after));

    if (run_this("frames") || run_this("keep") || run_this("armed")) begin
      sweep_frame_starts();
    end
  endtask

  // give the last rising edge of the receive clock of a rate at or before the time
  function automatic real rate_edge_before(input bit half, input real at_ns);
    real period;
    real first;
    period = half ? 4.0 * RX_F_HALF_NS : 2.0 * RX_F_HALF_NS;
    first = half ? RX_F_HALF_NS + rx_h_skew_ns : RX_F_HALF_NS;
    return first + period * $floor((at_ns - first + 0.01) / period);
  endfunction

  // Search the ring edges from the time on for a RATE write after which the next frame start falls
  // j words after the word taken at the last core_clk edge before the pause, and on a whole group of
  // an open frame that starts at the word.
  task automatic find_placed_write(input bit half, input int j, input int start, input real after_ns,
                                   output bit found, output real edge_ns, output real last_ns,
                                   output real first_ns, output int last_word, output int length);
    int  class_index;
    real old_period;
    old_period = drive_half ? 4.0 * RX_F_HALF_NS : 2.0 * RX_F_HALF_NS;
    found = 1'b0;
    edge_ns = ring_rise_ns;
    while (edge_ns < after_ns) begin
      edge_ns = edge_ns + ring_period_ns;
    end
    for (int i = 0; i < 200 && !found; i++) begin
      class_index = ring_class(edge_ns);
      if (lead_known[half][class_index]) begin
        last_ns = edge_ns + lead_last[half][class_index];
        first_ns = edge_ns + lead_first[half][class_index];
        last_word = drive_edge_tick + int'($floor((last_ns - drive_edge_ns) / old_period + 0.5));
        length = last_word + j - start;
        found = length >= 256 && length % 4 == 0 && last_word + j - 2 > drive_tick + 4;
      end
      if (!found) begin
        edge_ns = edge_ns + ring_period_ns;
      end
    end
  endtask

  // Wait for the end of a placed pause and check that core_clk paused exactly where it was placed.
  task automatic expect_placed_pause(input bit half, input real last_ns, input real first_ns, input string what);
    real pause_from_ns;
    real pause_to_ns;
    if ($realtime < first_ns + PAUSE_TOLERANCE_NS) begin
      #(first_ns + PAUSE_TOLERANCE_NS - $realtime);
    end
    ted_edges_around(0.5 * (last_ns + first_ns), pause_from_ns, pause_to_ns);
    if (pause_from_ns < last_ns - PAUSE_TOLERANCE_NS || pause_from_ns > last_ns + PAUSE_TOLERANCE_NS ||
        pause_to_ns < first_ns - PAUSE_TOLERANCE_NS || pause_to_ns > first_ns + PAUSE_TOLERANCE_NS) begin
      fail($sformatf("%s: the timing error pins moved at %0.3f and next at %0.3f ns, core_clk placed to pause from %0.3f to %0.3f ns",
                     what, pause_from_ns, pause_to_ns, last_ns, first_ns));
    end
    if (pause_to_ns - pause_from_ns < exact_pause_ns(half) - PAUSE_TOLERANCE_NS ||
        pause_to_ns - pause_from_ns > exact_pause_ns(half) + PAUSE_TOLERANCE_NS) begin
      fail($sformatf("%s: core_clk paused for %0.3f ns, expected %0.3f ns", what, pause_to_ns - pause_from_ns,
                     exact_pause_ns(half)));
    end
  endtask

  // Place a switch out of the open frame A so that the first word of the next frame B is taken j words
  // after the word taken at the last core_clk edge before the pause. The demux follows core_clk, or,
  // with keep set, goes on at the old rate through the pause and takes the new rate at the first edge
  // after it. B and a frame C follow, then a new open frame.
  // Into half rate the last full-rate edge always falls on an rx_clk_f edge that rx_clk_h does not
  // share, so from one frame grid only every second j can be reached. Where j is not, the frame before
  // A is sent on the odd pair phase and A on the even one again, which moves A by one word while every
  // frame keeps its length.
  task automatic place_switch(input bit half, input int j, input bit keep, output int open_id);
    int  index;
    int  after_frame;
    int  start;
    int  length;
    int  last_word;
    int  next_frame;
    int  pause_words;
    bit  found;
    real old_period;
    real reach_ns;
    real edge_ns;
    real last_ns;
    real first_ns;
    real take_ns;
    string what;
    open_id = tx_count - 1;
    old_period = drive_half ? 4.0 * RX_F_HALF_NS : 2.0 * RX_F_HALF_NS;
    what = $sformatf("switch to %s rate, next frame start %0d words after the pause%s", pick(half, "half", "full"), j,
                     pick(keep, " with the demux at the old rate through it", ""));

    // move the frame grid by one word if the open frame's grid misses j
    wait_tick(drive_tick + 2);
    start = frame_first_tick(open_id);
    reach_ns = drive_edge_ns + old_period * real'(start + 150 - drive_edge_tick) + 2.0 * ring_period_ns;
    find_placed_write(half, j, start, reach_ns, found, edge_ns, last_ns, first_ns, last_word, length);
    if (!found) begin
      find_placed_write(half, j, start + 1, reach_ns + old_period, found, edge_ns, last_ns, first_ns, last_word,
                        length);
      if (!found) begin
        fail($sformatf("%s: no RATE write reaches it from either word grid", what));
      end
      if (open_id < 1 || frame_first_tick(open_id - 1) < drive_tick + 8) begin
        fail($sformatf("%s: the frame before the open frame %0d has started, so the grid cannot move", what,
                       open_id));
      end
      note($sformatf("%s: frame %0d moves one word later through the pair phase of frame %0d", what, open_id,
                     open_id - 1));
      for (int k = 0; k < 4; k++) begin
        flip_phase(k, open_id - 1);
        flip_phase(k, open_id);
      end
    end
    start = frame_first_tick(open_id);
    wait_tick(start + 150);
    judge_listed();
    ring_wait_all();

    // find a write whose next frame start falls on a whole group of the open frame
    find_placed_write(half, j, start, $realtime + 2.0 * ring_period_ns + 0.001, found, edge_ns, last_ns, first_ns,
                      last_word, length);
    if (!found) begin
      fail($sformatf("no RATE write places the next frame start %0d words after the pause", j));
    end
    tx_length[open_id] = length;
    next_frame = schedule_frame(256, 1'b0, -1);
    after_frame = schedule_frame(256, 1'b0, -1);
    open_id = schedule_frame(1 << 20, 1'b0, -1);
    for (int id = next_frame; id <= open_id; id++) begin
      judge_half[id] = half;
    end

    // follow core_clk through the pause, or keep the old rate until its end
    drive_switch_half = half;
    drive_switch_ns = keep ? rate_edge_before(!half, first_ns) : last_ns;
    drive_switch_resume_ns = first_ns;
    drive_switch_pending = 1'b1;
    note($sformatf("%s: core_clk pauses from %0.3f to %0.3f ns after word %0d, frame %0d starts at word %0d", what,
                   last_ns, first_ns, last_word, next_frame, last_word + j));
    post_rate_at(half, edge_ns, index, take_ns);
    expect_placed_pause(half, last_ns, first_ns, what);

    // A frame begun at the old rate is cut, and one begun after the pause must come out whole and
    // right. With the demux at the old rate through the pause, a frame whose start marker falls in
    // it is lost with the open frame.
    pause_words = int'($floor((first_ns - last_ns) / old_period + 0.5));
    if (j >= 1 && (!keep || j - 1 >= pause_words)) begin
      expect_frame(CHECK_CUT, next_frame - 1, next_frame - 1, what);
      expect_right(next_frame, after_frame, what);
    end else if (!keep) begin
      expect_frame(CHECK_EITHER, next_frame - 1, next_frame - 1, what);
      expect_frame(CHECK_LOST, next_frame, next_frame, what);
      expect_right(after_frame, after_frame, what);
    end else begin
      expect_frame(CHECK_CUT, next_frame - 1, next_frame - 1, what);
      expect_frame(CHECK_LOST, next_frame, next_frame, what);
      expect_right(after_frame, after_frame, what);
    end
  endtask

  // Switch to the other rate out of the open frame A and back again while the writers wait armed for
  // the next frame B, whose first word is taken j words after the word taken at the last core_clk edge
  // before the second pause. A is cut at the first switch. With j of 0 or less B began at the old rate,
  // so it must not come out whole, and the frame C after it must be whole and right.
  // The first switch is placed as if B started j words after its own pause. Into half rate the last
  // full-rate edge falls on an rx_clk_f edge that rx_clk_h does not share, and the first full-rate edge
  // after a half-rate pause falls on one that it shares, so the second switch then finds B on the word
  // grid of A as well.
  task automatic place_armed_switch(input bit half, input int j, output int open_id);
    int  index;
    int  start;
    int  length;
    int  first_word;
    int  last_word;
    int  next_frame;
    int  after_frame;
    int  wait_words;
    bit  found;
    real edge_ns;
    real last_ns;
    real first_ns;
    real take_ns;
    string what;
    open_id = tx_count - 1;
    what = $sformatf("switch to %s rate with the writers armed, next frame start %0d words after the pause",
                     pick(half, "half", "full"), j);
    if (drive_half != half) begin
      fail($sformatf("%s: the bench is not at %s rate before the first switch", what, pick(half, "half", "full")));
    end

    // switch out of the open frame
    start = frame_first_tick(open_id);
    wait_tick(start + 150);
    judge_listed();
    ring_wait_all();
    find_placed_write(!half, j, start, $realtime + 2.0 * ring_period_ns + 0.001, found, edge_ns, last_ns, first_ns,
                      last_word, length);
    if (!found) begin
      fail($sformatf("%s: no RATE write places the switch to %s rate", what, pick(!half, "half", "full")));
    end
    first_word = last_word + 1;
    drive_switch_half = !half;
    drive_switch_ns = last_ns;
    drive_switch_resume_ns = first_ns;
    drive_switch_pending = 1'b1;
    note($sformatf("%s: core_clk pauses from %0.3f to %0.3f ns after word %0d on the switch to %s rate", what, last_ns,
                   first_ns, last_word, pick(!half, "half", "full")));
    post_rate_at(!half, edge_ns, index, take_ns);
    expect_placed_pause(!half, last_ns, first_ns, what);

    // switch back with the next frame start placed around the pause
    wait_tick(drive_tick + 2);
    ring_wait_all();
    find_placed_write(half, j, start, $realtime + 2.0 * ring_period_ns + 0.001, found, edge_ns, last_ns, first_ns,
                      last_word, length);
    if (!found) begin
      fail($sformatf("%s: no RATE write places the next frame start", what));
    end

    // The writers arm 7 core cycles after the first pause, so B must start well after it.
    wait_words = last_word + j - first_word;
    if (wait_words < 20) begin
      fail($sformatf("%s: frame %0d would start %0d words after the first pause", what, open_id + 1, wait_words));
    end

    // end A where B starts, and follow core_clk through the second pause
    tx_length[open_id] = length;
    next_frame = schedule_frame(256, 1'b0, -1);
    after_frame = schedule_frame(256, 1'b0, -1);
    open_id = schedule_frame(1 << 20, 1'b0, -1);
    for (int id = next_frame; id <= open_id; id++) begin
      judge_half[id] = half;
    end
    drive_switch_half = half;
    drive_switch_ns = last_ns;
    drive_switch_resume_ns = first_ns;
    drive_switch_pending = 1'b1;
    note($sformatf("%s: core_clk pauses from %0.3f to %0.3f ns after word %0d, frame %0d starts at word %0d, %0d words after the first pause",
                   what, last_ns, first_ns, last_word, next_frame, last_word + j, wait_words));
    post_rate_at(half, edge_ns, index, take_ns);
    expect_placed_pause(half, last_ns, first_ns, what);

    // judge the frames
    expect_frame(CHECK_CUT, next_frame - 1, next_frame - 1, what);
    expect_frame(CHECK_LOST, next_frame, next_frame, what);
    expect_right(after_frame, after_frame, what);
  endtask

  // Lock the loops at a 30 MHz carrier, then switch the rate with the start of the next frame placed
  // j words after the last word before the pause, both ways. The list runs j = 1, 5, 6, 3, 0, -1 and
  // -2, or -6 to 16 with +full_sweep. Then two switches with a demux that keeps the old rate through
  // a pause that begins 3 core cycles before a frame start (DR-28), and two switches that find the
  // writers armed, with the next frame start 0 and -4 words after the pause.
  task automatic sweep_frame_starts();
    int  steps [32];
    int  step_count;
    int  first;
    int  open_id;
    int  last_id;
    bit  half;

    bring_up(1'b0);
    judge_levels = 1'b1;
    live_switch = 1'b1;
    line_mixed = 1'b1;
    line_h = '{28.16, 0.0, 1.6, 2.771};
    carrier_gain = 1.0;
    carrier_start_turns = '{0.0, 0.014, -0.011, 0.022};
    start_identity(0, 0, 0, 0, 1'b0, 1'b0, 1'b0, 1'b0);
    schedule_frames(3, 1000, drive_tick + 120, first);
    open_id = schedule_frame(1 << 20, 1'b0, -1);
    carrier_ghz = 0.03;
    carrier_ramp_ns = 2400.0;
    carrier_from_ns = $realtime + 2.0 * RX_F_HALF_NS * real'(frame_last_tick(0) - drive_tick);
    allow_gap = 1'b1;
    allow_bad = 1'b1;
    note($sformatf("carrier offset swept from 0 to %0.0f MHz over %0.0f ns, line |h1| 0.88 and |h2| 0.1",
                   1000.0 * carrier_ghz, carrier_ramp_ns));
    expect_right(0, 2, "frames before the sweep");

    if ($test$plusargs("full_sweep")) begin
      step_count = 23;
      for (int i = 0; i < step_count; i++) begin
        steps[i] = i - 6;
      end
    end else begin
      step_count = 7;
      steps[0:6] = '{1, 5, 6, 3, 0, -1, -2};
    end
    if (run_this("frames")) begin
      for (int i = 0; i < step_count; i++) begin
        place_switch(1'b1, steps[i], 1'b0, open_id);
        place_switch(1'b0, steps[i], 1'b0, open_id);
      end
    end
    if (run_this("keep")) begin
      place_switch(1'b1, 3, 1'b1, open_id);
      place_switch(1'b0, 3, 1'b1, open_id);
    end

    // switch while the writers wait armed, into full rate and, after a switch to half rate, into half
    if (run_this("armed")) begin
      place_armed_switch(1'b0, 0, open_id);
      place_switch(1'b1, 1, 1'b0, open_id);
      place_armed_switch(1'b1, -4, open_id);
    end
    tx_length[open_id] = 256;
    last_id = schedule_frame(256, 1'b0, -1);
    finish_identity_run(last_id - 1);
    judge_listed();
  endtask

  // pick the part of a run given by +only=NAME, or every part
  function automatic bit run_this(input string part);
    return run_part == "" || run_part == part;
  endfunction

  // Frames are listed while they are sent and judged once the stream has delivered them. A frame
  // expected right must come out whole with every symbol decided as sent, one expected cut must end
  // with the bad-frame beat, one expected lost must not come out whole, and one of either kind may
  // also come out whole and right.
  task automatic expect_frame(input int kind, input int first, input int last, input string what);
    check_kind[check_count] = kind;
    check_first[check_count] = first;
    check_last[check_count] = last;
    check_what[check_count] = what;
    check_count = check_count + 1;
  endtask

  task automatic expect_right(input int first, input int last, input string what);
    expect_frame(CHECK_RIGHT, first, last, what);
  endtask

  task automatic judge_listed();
    int status;
    int wrong;
    int count;
    int lane;
    for (int i = 0; i < check_count; i++) begin
      status = frame_status[check_first[i]];
      if (check_kind[i] == CHECK_CUT && status != FRAME_BAD ||
          check_kind[i] == CHECK_LOST && status == FRAME_GOOD) begin
        fail($sformatf("%s: frame %0d was %s, expected it cut%s", check_what[i], check_first[i],
                       pick(status == FRAME_NONE, "not delivered", pick(status == FRAME_GOOD, "whole", "abandoned")),
                       pick(check_kind[i] == CHECK_CUT, " and closed with the bad-frame beat", " or lost")));
      end
      if (check_kind[i] != CHECK_RIGHT && status != FRAME_GOOD) begin
        note($sformatf("%s: frame %0d %s", check_what[i], check_first[i], pick(status == FRAME_BAD, "cut", "lost")));
        continue;
      end
      for (int id = check_first[i]; id <= check_last[i]; id++) begin
        wrong = 0;
        count = 0;
        lane = 0;
        for (int k = 0; k < 4; k++) begin
          wrong = wrong + judge_wrong[id][k];
          count = count + judge_count[id][k];
          if (judge_wrong[id][k] > judge_wrong[id][lane]) begin
            lane = k;
          end
        end
        if (frame_status[id] != FRAME_GOOD) begin
          fail($sformatf("%s: frame %0d (%s rate) was %s, expected it whole", check_what[i], id,
                         pick(judge_half[id], "half", "full"),
                         pick(frame_status[id] == FRAME_NONE, "not delivered",
                              pick(frame_status[id] == FRAME_BAD, "cut", "abandoned"))));
        end
        if (wrong != 0) begin
          fail($sformatf("%s: frame %0d (%s rate) has %0d of %0d symbols decided wrong, subcarrier %0d from pair %0d, %s",
                         check_what[i], id, pick(judge_half[id], "half", "full"), wrong, count, lane,
                         judge_first[id][lane], judge_turn_text(id, lane)));
        end
      end
      note($sformatf("%s: frame %0d%s whole, every symbol right", check_what[i], check_first[i],
                     (check_last[i] > check_first[i]) ? $sformatf(" to %0d", check_last[i]) : ""));
    end
    check_count = 0;
  endtask

  task automatic mark_half(input int first);
    for (int id = first; id < tx_count; id++) begin
      judge_half[id] = drive_half;
    end
  endtask

  // Switch to half rate in mid-frame with every subcarrier on the even pair phase, and with odd set
  // send one sample more before the first frame after the switch, so that it starts on the odd phase.
  // At steady half rate the subcarriers then return to the even phase, and two frames later turn to
  // the odd phase for a single frame. The pair phase is aligned inside the frame that the switch cuts.
  task automatic switch_pair_phase(input bit odd);
    int live;
    int first;
    for (int k = 0; k < 4; k++) begin
      switch_flip[k] = lane_odd[k];
    end
    switch_rate(1'b1, 1'b0, 1'b0, live);
    expect_frame(CHECK_LOST, live, live, "frame across the switch to half rate");
    schedule_frames(7, 256, -1, first);
    mark_half(live + 1);
    for (int k = 0; k < 4; k++) begin
      if (odd) begin
        flip_phase(k, first);
        flip_phase(k, first + 2);
      end
      flip_phase(k, first + 4);
      flip_phase(k, first + 5);
    end
    if (odd) begin
      expect_right(first, first + 1, "first frames after the switch to half rate, on the odd phase");
      expect_right(first + 2, first + 3, "even phase after odd at steady half rate");
    end else begin
      expect_right(first, first + 3, "first frames after the switch to half rate, on the even phase");
    end
    expect_right(first + 4, first + 4, "one frame on the odd phase at steady half rate");
    expect_right(first + 5, first + 6, "even phase after that odd frame");

    switch_rate(1'b0, 1'b0, 1'b0, live);
    judge_half[live] = 1'b1;
    expect_frame(CHECK_LOST, live, live, "frame across the switch to full rate");
    schedule_frames(1, 256, -1, first);
    expect_right(first, first, "first frame after the switch back to full rate");
  endtask

  // Switch in mid-frame several times each way with rx_clk_h moved against rx_clk_f, at each skew of
  // +rx_h_skew_ps or else 15 ps before and 15 ps after. The carrier loops advance the NCO by the pause
  // that the rate mux counts, so the first frame after every switch is right only if that count is
  // the pause.
  task automatic switch_with_skew(input int rounds);
    real skews [2];
    int  skew_count;
    int  live;
    int  first;
    string what;
    skews = '{-0.015, 0.015};
    skew_count = 2;
    if (rx_h_skew_given) begin
      skews[0] = rx_h_skew_ns;
      skew_count = 1;
    end
    for (int s = 0; s < skew_count; s++) begin
      @(posedge rx_clk_h);
      rx_h_skew_ns = skews[s];
      note($sformatf("rx_clk_h moved to %0.0f ps against every second rx_clk_f edge", 1000.0 * skews[s]));
      for (int r = 0; r < rounds; r++) begin
        what = $sformatf("rx_clk_h skew %0.0f ps, switch %0d", 1000.0 * skews[s], r + 1);
        switch_rate(1'b1, 1'b0, 1'b0, live);
        expect_frame(CHECK_LOST, live, live, {what, " to half rate"});
        schedule_frames(1, 256, -1, first);
        mark_half(live + 1);
        expect_right(first, first, {what, " to half rate"});
        switch_rate(1'b0, 1'b0, 1'b0, live);
        judge_half[live] = 1'b1;
        expect_frame(CHECK_LOST, live, live, {what, " to full rate"});
        schedule_frames(1, 256, -1, first);
        expect_right(first, first, {what, " to full rate"});
      end
    end
  endtask

  // Every loop runs with its default gains while the carrier offset is swept to 50 MHz over 4 us, which
  // turns each pair by 17 degrees at full rate and by 34 degrees at half rate. The rate is then
  // switched to half and back with data on the sample pins, and every delivered symbol is decided
  // and compared with the levels that were sent. The pair phase and skew parts follow at 50 MHz.
  task automatic run_ratecarrier();
    int          first;
    int          live [2];
    int          last_id;
    int          switches;
    int          whole_wrong;
    string       first_wrong;
    logic [15:0] cuts_before;
    logic [15:0] cuts_after;

    bring_up(1'b0);
    read_defaults();
    ring_read(0, TOP_CUTS, cuts_before);

    // Sweep the carrier up once every subcarrier has started its first frame, because the loops
    // lock from reset only within about 20 degrees.
    judge_levels = 1'b1;
    live_switch = 1'b1;
    carrier_gain = 1.0;
    line_mixed = 1'b1;
    line_h = '{28.16, 0.0, 1.6, 2.771};
    carrier_start_turns = '{0.0, 0.014, -0.011, 0.022};
    start_identity(0, 13, 37, 58, 1'b0, 1'b1, 1'b1, 1'b0);
    note("line with |h1| 0.88 and |h2| 0.1 at 60 degrees, no noise");
    schedule_frames(5, 1000, drive_tick + 120, first);
    schedule_frames(2, 256, -1, first);
    carrier_ghz = 0.05;
    carrier_ramp_ns = 4000.0;
    carrier_from_ns = $realtime + 2.0 * RX_F_HALF_NS * real'(frame_last_tick(0) - drive_tick);
    note($sformatf("carrier offset swept from 0 to %0.0f MHz over %0.0f ns, gain %0.2f, loops running",
                   1000.0 * carrier_ghz, carrier_ramp_ns, carrier_gain));
    switches = 0;

    if (run_this("switch")) begin
      switch_rate(1'b1, 1'b0, 1'b0, live[0]);
      schedule_frames(3, 256, -1, first);
      mark_half(live[0] + 1);
      note($sformatf("half-rate frames from frame %0d at tick %0d", first, frame_first_tick(first)));

      switch_rate(1'b0, 1'b0, 1'b0, live[1]);
      judge_half[live[1]] = 1'b1;
      schedule_frames(2, 256, -1, first);
      note($sformatf("full-rate frames from frame %0d at tick %0d", first, frame_first_tick(first)));
      expect_right(0, live[0] - 1, "frames before the switch to half rate");
      expect_frame(CHECK_LOST, live[0], live[0], "frame across the switch to half rate");
      expect_right(live[0] + 1, live[1] - 1, "frames after the switch to half rate");
      expect_frame(CHECK_LOST, live[1], live[1], "frame across the switch to full rate");
      expect_right(first, first + 1, "frames after the switch to full rate");
      switches = switches + 2;
    end
    if (run_this("pairphase") || run_part == "phasechange") begin
      switch_pair_phase(run_part != "phasechange");
      switches = switches + 2;
    end
    if (run_this("skew")) begin
      switch_with_skew(RATE_SKEW_ROUNDS);
      switches = switches + 2 * RATE_SKEW_ROUNDS * (rx_h_skew_given ? 1 : 2);
    end
    last_id = schedule_frame(256, 1'b0, -1);

    finish_identity_run(last_id - 1);
    judge_summary(whole_wrong, first_wrong);
    judge_listed();
    expect_rate(1'b0);
    ring_read(0, TOP_CUTS, cuts_after);
    if (16'(cuts_after - cuts_before) < 16'(switches)) begin
      fail($sformatf("CUTS went from %0d to %0d over %0d rate changes", cuts_before, cuts_after, switches));
    end
    if (whole_wrong != 0) begin
      fail($sformatf("%0d symbols of whole frames decided wrong, the first in %s", whole_wrong, first_wrong));
    end
    note($sformatf("CUTS %0d -> %0d, every symbol of every whole frame decided right", cuts_before, cuts_after));
  endtask

  task automatic post_partition_reads(input logic [5:0] address);
    int index;
    for (int k = 0; k < 4; k++) begin
      index = ring_post(k + 1, address, 1'b0, 16'h0000, ANSWER_PARTITION, 1'b0, 16'h0000);
    end
  endtask

  // Send a write to every partition, the furthest first, into an empty ring. Each node passes a packet
  // on two ring cycles after it took it, so all four reach their nodes in the same cycle, two cycles
  // after the last one has left ring_in. The task returns just after that last transfer.
  task automatic post_partition_train(input logic [5:0] address, input logic [15:0] data, output int first);
    int index;
    ring_wait_all();
    first = ring_posted;
    for (int hop = 4; hop >= 1; hop--) begin
      index = ring_post(hop, address, 1'b1, data, ANSWER_ERROR, 1'b0, 16'h0000);
    end
    wait (ring_sent == ring_posted);
  endtask

  // A node that answers at once keeps a packet at most two ring cycles longer than one that passes.
  task automatic expect_prompt(input int first, input real pass_ns);
    for (int i = first; i < first + 4; i++) begin
      if (ring_trip[i] > pass_ns + 2.0 * RING_PERIOD_NS + 0.001) begin
        fail($sformatf("ring packet %0d to subcarrier %0d came back after %0.1f ns, a passing one after %0.1f ns",
                       i, int'(ring_packet[i][25:23]) - 1, ring_trip[i], pass_ns));
      end
    end
    note($sformatf("every partition answered at once with the error bit (%0.1f ns against %0.1f ns to pass)",
                   ring_trip[first + 3], pass_ns));
  endtask

  task automatic write_mu_all(input logic [15:0] value);
    for (int k = 0; k < 4; k++) begin
      ring_write(k + 1, SC_MU, value);
    end
  endtask

  task automatic expect_mu_all(input bit defaults, input logic [15:0] value);
    int index;
    for (int k = 0; k < 4; k++) begin
      index = ring_post(k + 1, SC_MU, 1'b0, 16'h0000, ANSWER_OK, 1'b1, defaults ? default_mu[k] : value);
    end
    ring_wait(index);
  endtask

  task automatic run_reset_core();
    int          first;
    int          last_id;
    int          release_tick;
    int          resume_long;
    int          resume_short;
    int          index;
    int          long_frame;
    int          short_frame;
    int          train;
    real         pass_ns;
    logic [15:0] mu;

    bring_up(1'b1);
    read_defaults();
    mu = (default_mu[0] == 16'd5) ? 16'd6 : 16'd5;
    write_mu_all(mu);

    // time a packet that passes every node
    index = ring_post_raw({1'b0, 1'b0, 3'd5, 1'b0, SC_MU, 16'h0000}, ANSWER_PASS);
    ring_wait(index);
    pass_ns = ring_trip[index];
    start_identity(0, 17, 33, 50, 1'b1, 1'b0, 1'b1, 1'b0);
    schedule_frames(24, 256, drive_tick + 120, first);

    // hold a long receive reset with ring accesses inside it
    wait_tick(frame_first_tick(2));
    wait_for_pair(130, long_frame);
    allow_gap = 1'b1;
    allow_bad = 1'b1;
    note("receive reset of 400 ns with ring accesses to every partition");
    post_partition_reads(SC_CONTROL);
    while (ring_sent < ring_posted - 2) begin
      @(posedge ring_clk);
    end
    #(2.0 * RING_HALF_NS + 3.0);
    assert_rx_reset();
    #(40.0);
    post_partition_reads(SC_MU);
    index = ring_post(0, TOP_ID, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'hd570);
    ring_wait(index);
    post_partition_reads(SC_ID);
    ring_wait_all();
    while ($realtime - rx_reset_assert[rx_reset_count - 1] < 400.0) begin
      @(posedge ring_clk);
    end

    // Release the reset just after a write to every partition has left ring_in, so that the four
    // writes reach their nodes in the first of the three guard cycles after the core reset.
    note("writes to every partition in the first guard cycle after the reset");
    post_partition_train(SC_MU, mu ^ 16'h0003, train);
    #(1.0);
    release_rx_reset();
    release_tick = drive_tick;
    min_allowed_frame = first_frame_after(release_tick + 3);
    resume_long = first_frame_after(release_tick + 100);
    ring_wait_all();
    expect_prompt(train, pass_ns);
    #(120.0);
    expect_mu_all(1'b1, 16'h0000);
    expect_rate(1'b1);

    // Assert the minimum receive reset in mid-frame just after a write to every partition has left
    // ring_in, so that the four writes reach their nodes in the first cycle that sees the reset.
    write_mu_all(mu);
    wait_for_pair(130, short_frame);
    post_partition_train(SC_MU, mu ^ 16'h0003, train);
    #(2.0);
    note($sformatf("receive reset of %0.1f ns in frame %0d", RX_RESET_NS, short_frame));
    assert_rx_reset();
    #(RX_RESET_NS);
    post_partition_reads(SC_MU);
    release_rx_reset();
    release_tick = drive_tick;
    min_allowed_frame = first_frame_after(release_tick + 3);
    resume_short = first_frame_after(release_tick + 100);
    ring_wait_all();
    expect_prompt(train, pass_ns);
    #(120.0);
    expect_mu_all(1'b1, 16'h0000);
    expect_rate(1'b1);

    last_id = resume_short + 2;
    finish_identity_run(last_id);
    expect_good(0, long_frame - 1);
    expect_good(resume_long, short_frame - 1);
    expect_good(resume_short, last_id);
    note($sformatf("output resumed at frames %0d and %0d, rate kept at half", resume_long, resume_short));
  endtask

  task automatic expect_rate(input bit half);
    int index;
    index = ring_post(0, TOP_RATE, 1'b0, 16'h0000, ANSWER_OK, 1'b1, {15'h0000, half});
    index = ring_post(0, TOP_STATUS, 1'b0, 16'h0000, ANSWER_OK, 1'b0, 16'h0000);
    ring_wait(index);
    if (ring_answer[index][0] != half) begin
      fail($sformatf("the mux runs at %s rate, expected %s", pick(ring_answer[index][0], "half", "full"),
                     pick(half, "half", "full")));
    end
  endtask

  task automatic run_reset_host();
    int          first;
    int          last_id;
    int          reset_frame;
    int          release_tick;
    int          resume;
    int          index;
    logic [15:0] mu;

    bring_up(1'b0);
    read_defaults();
    mu = (default_mu[0] == 16'd5) ? 16'd6 : 16'd5;
    write_mu_all(mu);

    // Freeze the estimate and the phase and set the timing gains of the offset pattern, which the
    // rate switches at the end of the run send across the pause.
    for (int k = 0; k < 4; k++) begin
      ring_write(k + 1, SC_CONTROL, 16'h0003);
      ring_write(k + 1, SC_TED_GAIN, {7'h00, 5'd31, 4'd10});
    end
    start_identity(0, 23, 41, 60, 1'b0, 1'b0, 1'b1, 1'b1);
    schedule_frames(24, 256, drive_tick + 120, first);

    wait_tick(frame_first_tick(2));
    wait_for_pair(130, reset_frame);
    allow_gap = 1'b1;
    allow_bad = 1'b1;
    note($sformatf("host reset of %0.1f ns in frame %0d", HOST_RESET_NS, reset_frame));
    assert_host_reset();
    for (int k = 0; k < 4; k++) begin
      index = ring_post(k + 1, SC_MU, 1'b0, 16'h0000, ANSWER_OK, 1'b1, mu);
    end
    #(HOST_RESET_NS);
    host_rst_n = 1'b1;
    release_tick = drive_tick;
    min_allowed_frame = first_frame_after(release_tick + 3);
    resume = first_frame_after(release_tick + 100);
    ring_wait_all();
    expect_mu_all(1'b0, mu);
    expect_rate(1'b0);

    last_id = resume + 2;
    wait_frame(last_id, 20000.0);
    expect_good(0, reset_frame - 1);
    expect_good(resume, last_id);
    note($sformatf("output resumed at frame %0d", resume));

    // The writers restarted from pointer 0 with frame resume, so 100 pairs into the frame after
    // next the furthest pointer is 228. A second host reset there returns every pointer to 0, and
    // tready then stays low until the buffer overflows at about 130 words, far short of 228.
    wait_tick(pair_tick(0, resume + 3, 200));
    note($sformatf("host reset in frame %0d with the furthest pointer at about 228", resume + 3));
    assert_host_reset();
    ready_mode = READY_LOW;
    #(HOST_RESET_NS);
    host_rst_n = 1'b1;

    // The writers start again with frame resume + 5 after the quiet window and overflow early in
    // frame resume + 6. tready rises 120 cycles before frame resume + 7, which must be whole.
    wait_tick(frame_first_tick(resume + 7) - 120);
    ready_mode = READY_HIGH;
    note($sformatf("m_axis_tready high again after the overflow, expect frame %0d whole", resume + 7));
    last_id = resume + 8;
    wait_frame(last_id, 20000.0);
    expect_good(resume + 7, last_id);

    host_reset_sweep();
    host_reset_in_pause();
    finish_identity_run(tx_count - 2);
  endtask

  // keep frames scheduled until at least the given number of core cycles ahead
  task automatic keep_frames_ahead(input int ticks);
    int first;
    while (tx_start[0][tx_count - 1] / 2 + tx_length[tx_count - 1] < drive_tick + ticks) begin
      schedule_frames(1, 256, -1, first);
    end
  endtask

  // drop the scheduled frames that have not started on any subcarrier
  task automatic drop_unsent_frames();
    while (tx_count > 1 && frame_first_tick(tx_count - 1) > drive_tick + 4) begin
      tx_count = tx_count - 1;
    end
  endtask

  // give the ring_clk edge at or after a time
  function automatic real ring_edge_from(input real at_ns);
    real first_edge;
    first_edge = RING_START_NS + RING_HALF_NS;
    return first_edge + RING_PERIOD_NS * $ceil((at_ns - first_edge - 0.001) / RING_PERIOD_NS);
  endfunction

  // number the ring_clk edges from the first one
  function automatic int ring_edge_index(input real at_ns);
    return $rtoi($floor((at_ns - RING_START_NS - RING_HALF_NS) / RING_PERIOD_NS + 0.5));
  endfunction

  task automatic wait_until(input real at_ns);
    if (at_ns > $realtime) begin
      #(at_ns - $realtime);
    end
  endtask

  // Find the first pause of core_clk after a time among the edges that moved a timing error pin, and
  // give the last edge before it and the first edge after it.
  task automatic find_pause(input real from_ns, output real last_ns, output real first_ns);
    real previous;
    real edge_ns;
    int  first;
    last_ns = -1.0;
    first_ns = -1.0;
    previous = -1.0;
    first = (ted_change_count > MAX_CHANGES) ? ted_change_count - MAX_CHANGES : 0;
    for (int i = first; i < ted_change_count && last_ns < 0.0; i++) begin
      edge_ns = ted_change_at[i % MAX_CHANGES];
      if (edge_ns >= from_ns) begin
        if (previous >= 0.0 && edge_ns - previous > 2.5) begin
          last_ns = previous;
          first_ns = edge_ns;
        end
        previous = edge_ns;
      end
    end
    if (last_ns < 0.0) begin
      fail($sformatf("no pause of core_clk was seen after %0.3f ns", from_ns));
    end
  endtask

  // Assert minimum host resets alone while frames stream with tready high, at eight points spread over
  // one host_clk period. Each time m_axis_tvalid must fall with the reset, and output must resume with
  // the next common frame start.
  task automatic host_reset_sweep();
    int  release_tick;
    int  resume;
    int  first;
    real offset_ns;
    host_strict = 1'b1;
    allow_gap = 1'b1;
    allow_bad = 1'b1;
    for (int i = 0; i < 8; i++) begin
      // take the first such point in mid-frame at which a beat is offered
      offset_ns = real'(i) * 2.0 * HOST_HALF_NS / 8.0 + 0.01;
      wait (frame_open && frame_beats > 30);
      @(posedge host_clk);
      #(offset_ns);
      while (!m_axis_tvalid) begin
        @(posedge host_clk);
        #(offset_ns);
      end
      assert_host_reset();
      #(HOST_RESET_NS);
      host_rst_n = 1'b1;
      release_tick = drive_tick;
      min_allowed_frame = first_frame_after(release_tick + 3);
      resume = first_frame_after(release_tick + 100);
      while (resume + 3 >= tx_count) begin
        schedule_frames(1, 256, -1, first);
        resume = first_frame_after(release_tick + 100);
      end
      note($sformatf("host reset %0.3f ns after a host_clk edge with m_axis_tvalid high, expect frame %0d",
                     offset_ns, resume));
      wait_frame(resume, 10000.0);
    end
  endtask

  // Let the samples follow the new rate once STATUS has shown it three times, and end frame id, which
  // ran on across the switch, 200 cycles later.
  task automatic settle_rate(input bit half, input int id);
    int index;
    int settled;
    settled = 0;
    for (int i = 0; i < 60 && settled < 3; i++) begin
      index = ring_post(0, TOP_STATUS, 1'b0, 16'h0000, ANSWER_OK, 1'b0, 16'h0000);
      ring_wait(index);
      settled = (ring_answer[index][0] == half) ? settled + 1 : 0;
    end
    if (settled < 3) begin
      fail($sformatf("STATUS never settled at %s rate", pick(half, "half", "full")));
    end
    drive_half = half;
    tx_length[id] = ((drive_tick + 200 - frame_first_tick(id)) / 4 + 1) * 4;
  endtask

  // give the capture edge of a core cycle at full rate, up to the next rate change
  function automatic real tick_time(input int tick);
    return tick_edge[(drive_tick - 1) % HISTORY_TICKS] + real'(tick - drive_tick + 1) * 2.0 * RX_F_HALF_NS;
  endfunction

  // Write RATE so that ring_in takes the write at the ring_clk edge at take_ns. The ring must be idle.
  task automatic rate_write_at(input bit half, input real take_ns, output int index);
    wait_until(take_ns - RING_PERIOD_NS + 0.5);
    index = ring_post(0, TOP_RATE, 1'b1, {15'h0000, half}, ANSWER_OK, 1'b1, {15'h0000, half});
  endtask

  task automatic expect_taken(input int index, input real take_ns, input string name);
    if (ring_state[index] == PACKET_QUEUED || ring_sent_at[index] - RING_DRIVE_NS > take_ns + 0.01 ||
        ring_sent_at[index] - RING_DRIVE_NS < take_ns - 0.01) begin
      fail($sformatf("%s was not taken at the ring_clk edge at %0.3f ns", name, take_ns));
    end
  endtask

  // Cut aligned frame id by a rate switch whose write ring_in takes at take_ns, and let the frame run on
  // until the samples follow the new rate.
  task automatic cut_by_rate(input bit half, input int id, input real take_ns);
    int index;
    tx_length[id] = 1 << 20;
    tx_count = id + 1;
    allow_gap = 1'b1;
    allow_bad = 1'b1;
    note($sformatf("switch to %s rate in frame %0d, RATE taken at %0.3f ns", pick(half, "half", "full"), id, take_ns));
    ring_wait_all();
    rate_write_at(half, take_ns, index);
    ring_wait(index);
    expect_taken(index, take_ns, "the RATE write");
    settle_rate(half, id);
  endtask

  // Give the words that every writer had written of a frame closed with the bad-frame beat. A cut on
  // an odd word leaves the rest of the even word in the closing beat.
  function automatic int cut_words(input int id);
    return 2 * (frame_cut_beats[id] / 3) + int'(frame_cut_beats[id] % 3 != 0);
  endfunction

  task automatic expect_cut(input int id);
    wait_frame(id, 10000.0);
    if (frame_status[id] != FRAME_BAD) begin
      fail($sformatf("frame %0d was not closed with the bad-frame beat", id));
    end
    note($sformatf("frame %0d was cut after %0d words of every writer", id, cut_words(id)));
  endtask

  // The rate request is synchronized into rx_clk_f by two flops, so the last core_clk edge at full rate
  // is the second rising edge of rx_clk_f after the ring_clk edge at which the request changes. These
  // find that ring_clk edge, counted from the edge that took the write, and predict the last edge.
  function automatic int request_cycles(input real take_ns, input real last_ns);
    real request_ns;
    request_ns = ring_edge_from(last_ns - 4.0 * RX_F_HALF_NS);
    if (request_ns > last_ns - 2.0 * RX_F_HALF_NS) begin
      request_ns = request_ns - RING_PERIOD_NS;
    end
    return ring_edge_index(request_ns) - ring_edge_index(take_ns);
  endfunction

  function automatic real last_full_edge(input real take_ns, input int cycles);
    real request_ns;
    request_ns = take_ns + real'(cycles) * RING_PERIOD_NS;
    return RX_F_HALF_NS + 2.0 * RX_F_HALF_NS * ($floor((request_ns - RX_F_HALF_NS) / (2.0 * RX_F_HALF_NS)) + 2.0);
  endfunction

  // Switch the rate across a frame that carries the offset pattern, so that the timing error pins move
  // at every core_clk edge and show the pause. The write is taken at the first ring_clk edge that is far
  // enough ahead. With cycles not negative, a minimum host reset falls reset_after_ns after the last
  // core_clk edge at full rate, predicted from the ring_clk edge at which the request changes.
  task automatic pattern_switch(input bit half, input int cycles, input real reset_after_ns,
                                output real take_ns, output real last_ns, output real first_ns,
                                output real reset_ns, output int pattern_id);
    int  index;
    int  end_tick;
    real predicted;

    // send the pattern frame next
    keep_frames_ahead(20);
    pattern_id = schedule_frame(1 << 20, 1'b0, -1);
    tx_pattern[pattern_id] = 1'b1;
    wait_tick(frame_first_tick(pattern_id));
    pattern_frame = pattern_id;
    pattern_loose_from = 1 << 30;
    pattern_loose_until = 1 << 30;
    wait_tick(frame_last_tick(pattern_id) + 150);

    // choose the ring_clk edge that takes the write
    take_ns = ring_edge_from($realtime + 2.0 * RING_PERIOD_NS);
    allow_gap = 1'b1;
    allow_bad = 1'b1;
    pattern_loose_from = drive_tick;
    note($sformatf("switch to %s rate across frame %0d, RATE taken at %0.3f ns", pick(half, "half", "full"),
                   pattern_id, take_ns));
    ring_wait_all();
    wait_until(take_ns - RING_PERIOD_NS + 0.5);
    index = ring_post(0, TOP_RATE, 1'b1, {15'h0000, half}, ANSWER_OK, 1'b1, {15'h0000, half});

    // place the host reset in the pause
    reset_ns = -1.0;
    if (cycles >= 0) begin
      predicted = last_full_edge(take_ns, cycles);
      wait_until(predicted + reset_after_ns);
      reset_ns = $realtime;
      note($sformatf("host reset of %0.1f ns %0.3f ns after the last full-rate core_clk edge expected at %0.3f ns",
                     HOST_RESET_NS, reset_after_ns, predicted));
      assert_host_reset();
      #(HOST_RESET_NS);
      host_rst_n = 1'b1;
    end
    ring_wait(index);
    if (ring_sent_at[index] - RING_DRIVE_NS > take_ns + 0.01) begin
      fail($sformatf("the RATE write was taken at %0.3f ns, planned at %0.3f ns", ring_sent_at[index] - RING_DRIVE_NS,
                     take_ns));
    end

    settle_rate(half, pattern_id);
    end_tick = 0;
    for (int k = 0; k < 4; k++) begin
      if ((tx_start[k][pattern_id] + 2 * tx_length[pattern_id]) / 2 > end_tick) begin
        end_tick = (tx_start[k][pattern_id] + 2 * tx_length[pattern_id]) / 2;
      end
    end
    pattern_loose_until = end_tick + 14;
    find_pause(take_ns, last_ns, first_ns);
    note($sformatf("core_clk paused from %0.3f ns to %0.3f ns", last_ns, first_ns));
  endtask

  // Place a minimum host reset 0.35 ns after the last core_clk edge before the pause of a switch into
  // half rate, so that the reset and the edges that release its synchronizer lie in the pause. The
  // first switch finds the pause, the second returns to full rate and the third is timed from the first.
  task automatic host_reset_in_pause();
    int  pattern_id;
    int  first;
    int  resume;
    int  release_tick;
    int  cycles;
    real take_ns;
    real last_ns;
    real first_ns;
    real reset_ns;
    real release_ns;
    real synchronized_ns;

    // find the ring_clk edge at which the request changes in a switch into half rate
    pattern_switch(1'b1, -1, 0.0, take_ns, last_ns, first_ns, reset_ns, pattern_id);
    cycles = request_cycles(take_ns, last_ns);
    note($sformatf("the rate request changed %0d ring_clk cycles after the write was taken", cycles));
    schedule_frames(2, 256, -1, first);
    pattern_switch(1'b0, -1, 0.0, take_ns, last_ns, first_ns, reset_ns, pattern_id);
    schedule_frames(2, 256, -1, first);

    // reset the host side inside the next one
    host_strict = 1'b1;
    pattern_switch(1'b1, cycles, 0.35, take_ns, last_ns, first_ns, reset_ns, pattern_id);
    release_ns = reset_ns + HOST_RESET_NS;
    release_tick = drive_tick;
    resume = pattern_id + 1;
    min_allowed_frame = resume;
    schedule_frames(3, 256, -1, first);

    // check that the reset and its synchronizer's release lay in the pause
    synchronized_ns = HOST_START_NS + 2.0 * HOST_HALF_NS * ($ceil((release_ns - HOST_START_NS) / (2.0 * HOST_HALF_NS)) + 1.0);
    if (reset_ns - last_ns < 0.1 || reset_ns - last_ns > 0.6 || synchronized_ns > first_ns) begin
      fail($sformatf("the host reset at %0.3f ns and its second host_clk edge at %0.3f ns do not lie in the pause from %0.3f to %0.3f ns",
                     reset_ns, synchronized_ns, last_ns, first_ns));
    end
    note($sformatf("host reset %0.3f ns after the last full-rate core_clk edge, synchronizer released at %0.3f ns, %0.3f ns before the pause ended",
                   reset_ns - last_ns, synchronized_ns, first_ns - synchronized_ns));
    wait_frame(resume + 1, 10000.0);
    expect_good(resume, resume + 1);
    note($sformatf("output resumed with frame %0d from its first beat", resume));
  endtask

  // Assert a minimum ring reset alone in an idle ring with an access to MU of u_sc0 queued during it,
  // so that ring_in takes the access as early as it can.
  task automatic access_sc0_after_ring_reset(input bit write, input logic [15:0] data, output int taken_edge);
    int  index;
    real release_ns;

    // reset the idle ring between two edges
    ring_wait_all();
    @(posedge ring_clk);
    #(2.0);
    assert_ring_reset();
    index = ring_post(1, SC_MU, write, write ? data : 16'h0000, ANSWER_OK, 1'b1, data);
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    release_ns = $realtime;
    ring_wait(index);
    taken_edge = ring_edges_between(release_ns, ring_sent_at[index] - RING_DRIVE_NS);
    if (taken_edge != FIRST_TAKE_EDGE) begin
      fail($sformatf("ring_in took the first access after the ring reset at edge %0d, expected edge %0d",
                     taken_edge, FIRST_TAKE_EDGE));
    end
  endtask

  // Offer a packet that only passes the ring, then assert a ring reset halfway to the next edge. The
  // packet stays offered through the reset and must be taken only after it.
  task automatic ring_reset_under_offer();
    int  index;
    real release_ns;
    ring_wait_all();
    ring_strict = 1'b1;
    ring_hold_offer = 1'b1;
    @(posedge ring_clk);
    index = ring_post_raw({1'b0, 1'b0, 3'd6, 1'b0, SC_MU, 16'h5a5a}, ANSWER_PASS);
    #(RING_HALF_NS);
    note("ring reset halfway between two edges with a passing packet offered at ring_in");
    assert_ring_reset();
    #(3.0 * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    release_ns = $realtime;
    ring_wait(index);
    if (ring_sent_at[index] - RING_DRIVE_NS < release_ns) begin
      fail("the packet offered during the ring reset was taken before the release");
    end
    ring_hold_offer = 1'b0;
    note($sformatf("the offered packet was taken at ring_clk edge %0d after the release and left ring_out",
                   ring_edges_between(release_ns, ring_sent_at[index] - RING_DRIVE_NS)));
  endtask

  // give the first core_clk edge after a time at which a timing error pin moved
  function automatic real pin_edge_after(input real at_ns);
    int first;
    first = (ted_change_count > MAX_CHANGES) ? ted_change_count - MAX_CHANGES : 0;
    for (int i = first; i < ted_change_count; i++) begin
      if (ted_change_at[i % MAX_CHANGES] > at_ns + 0.001) begin
        return ted_change_at[i % MAX_CHANGES];
      end
    end
    return -1.0;
  endfunction

  // tell whether rx_clk_h rises with an rx_clk_f edge
  function automatic bit shared_with_half(input real edge_ns);
    return $rtoi($floor((edge_ns - RX_F_HALF_NS) / (2.0 * RX_F_HALF_NS) + 0.5)) % 2 == 0;
  endfunction

  // close the window in which the pattern of frame id may repeat or drop values, once it has ended
  task automatic close_pattern_window(input int id);
    int end_tick;
    end_tick = 0;
    for (int k = 0; k < 4; k++) begin
      if ((tx_start[k][id] + 2 * tx_length[id]) / 2 > end_tick) begin
        end_tick = (tx_start[k][id] + 2 * tx_length[id]) / 2;
      end
    end
    pattern_loose_until = end_tick + 14;
  endtask

  // Cut aligned frames by rate switches in mid-frame, the last one into half rate with a ring reset
  // under a pending partition write. The partition's request rises at the ring_clk edge at which the
  // rate request changes, so its synchronizer's second edge is the last core_clk edge at full rate and
  // the write is performed at the first half-rate edge. That edge is placed just before the ring_clk
  // edge that first sees the ring reset, which is where a buffer cleared in reset would change under
  // the raised acknowledge. The two switches into half rate carry the offset pattern, so the timing
  // error pins show their pauses. The first gives the ring_clk edge of the rate request and the words
  // cut at a known core_clk edge, so that the last switch can also cut where every writer has written
  // an even number of words.
  task automatic rate_cuts_under_ring_reset();
    int          zero_id;
    int          first;
    int          id;
    int          index;
    int          access_index;
    int          lane;
    int          cycles;
    int          edges_then;
    int          words_then;
    int          edges_now;
    int          want_edges;
    int          end_tick;
    int          steps;
    real         take_ns;
    real         access_ns;
    real         request_ns;
    real         clear_ns;
    real         last_ns;
    real         first_ns;
    real         sync_ns;
    real         start_then_ns;
    real         start_ns;
    logic [15:0] old_mu;
    logic [15:0] new_mu;

    // freeze the estimate and the phase and set the timing gains of the offset pattern
    for (int k = 0; k < 4; k++) begin
      ring_write(k + 1, SC_CONTROL, 16'h0003);
      ring_write(k + 1, SC_TED_GAIN, {7'h00, 5'd31, 4'd10});
    end

    // switch to full rate across a zero frame and align the frame starts of all four subcarriers
    drop_unsent_frames();
    keep_frames_ahead(20);
    zero_id = schedule_frame(1 << 20, 1'b1, -1);
    wait_tick(frame_last_tick(zero_id) + 150);
    cut_by_rate(1'b0, zero_id, ring_edge_from($realtime + 2.0 * RING_PERIOD_NS));
    end_tick = 0;
    for (int k = 0; k < 4; k++) begin
      lane_skew[k] = 0;
      lane_odd[k] = 1'b0;
      if (tx_start[k][zero_id] / 2 + tx_length[zero_id] > end_tick) begin
        end_tick = tx_start[k][zero_id] / 2 + tx_length[zero_id];
      end
    end
    first = schedule_frame(256, 1'b0, end_tick + 4);
    keep_frames_ahead(600);
    tx_pattern[first + 1] = 1'b1;
    note($sformatf("frames with aligned starts from frame %0d", first));

    // cut an aligned frame into half rate and find where the rate request changed
    id = first + 1;
    wait_tick(frame_first_tick(id));
    pattern_frame = id;
    pattern_loose_from = 1 << 30;
    pattern_loose_until = 1 << 30;
    wait_tick(pair_tick(0, id, 176));
    take_ns = ring_edge_from($realtime + 2.0 * RING_PERIOD_NS);
    start_then_ns = tick_edge[(tx_start[0][id] / 2) % HISTORY_TICKS];
    pattern_loose_from = drive_tick;
    cut_by_rate(1'b1, id, take_ns);
    close_pattern_window(id);
    find_pause(take_ns, last_ns, first_ns);
    if (first_ns - last_ns < exact_pause_ns(1'b1) - 0.003 || first_ns - last_ns > exact_pause_ns(1'b1) + 0.003) begin
      fail($sformatf("core_clk paused from %0.3f ns to %0.3f ns, expected a pause of %0.3f ns", last_ns, first_ns,
                     exact_pause_ns(1'b1)));
    end
    cycles = request_cycles(take_ns, last_ns);
    edges_then = $rtoi($floor((last_ns - start_then_ns) / (2.0 * RX_F_HALF_NS) + 0.5)) + 1;
    keep_frames_ahead(600);
    expect_cut(id);
    words_then = cut_words(id);
    note($sformatf("core_clk paused from %0.3f ns to %0.3f ns, the rate request changed %0d ring_clk cycles after the write was taken, frame %0d had %0d core_clk edges at full rate",
                   last_ns, first_ns, cycles, id, edges_then));

    // cut an aligned frame into full rate
    id = id + 2;
    wait_tick(pair_tick(0, id, 176));
    cut_by_rate(1'b0, id, ring_edge_from($realtime + 2.0 * RING_PERIOD_NS));
    keep_frames_ahead(600);
    tx_pattern[id + 2] = 1'b1;

    // The last full-rate edge is never one that rx_clk_h shares, so the parity of the edges of the
    // cut frame follows its start edge. Move the start of the last switch's frame by one word where
    // that edge differs from the one of the first cut, by sending the frame before on the odd pair
    // phase and that frame on the even phase again.
    wait_tick(drive_tick + 2);
    if (shared_with_half(tick_time(frame_first_tick(id + 2))) != shared_with_half(start_then_ns)) begin
      for (int k = 0; k < 4; k++) begin
        flip_phase(k, id + 1);
      end
      for (int k = 0; k < 4; k++) begin
        flip_phase(k, id + 2);
      end
    end
    expect_cut(id);

    // Choose the last switch's ring_clk edge so that two more or fewer full-rate edges of the cut frame
    // turn an odd number of words into an even one, and an even one stays even. The second rx_clk_f
    // edge after the request must be one that rx_clk_h does not share, because the mux stops
    // rx_clk_f only after such an edge, and the half-rate edge that performs the write must come
    // before the ring_clk edge that first sees the ring reset. The partition write goes to the first
    // partition whose packet ring_in can take at least two cycles apart from the rate write.
    id = id + 2;
    lane = 0;
    while (lane < 3 && (cycles - 2 * lane - 3 > -2 && cycles - 2 * lane - 3 < 2)) begin
      lane = lane + 1;
    end
    ring_read(lane + 1, SC_MU, old_mu);
    new_mu = old_mu ^ 16'h0003;
    wait_tick(frame_first_tick(id));
    pattern_frame = id;
    pattern_loose_from = 1 << 30;
    pattern_loose_until = 1 << 30;
    wait_tick(frame_first_tick(id) + 2);
    start_ns = tick_edge[(tx_start[0][id] / 2) % HISTORY_TICKS];
    want_edges = (edges_then + ((words_then % 2 == 1) ? 2 : 0)) % 4;
    take_ns = ring_edge_from(start_ns + 150.0 * 2.0 * RX_F_HALF_NS);
    if (take_ns < ring_edge_from($realtime + 12.0 * RING_PERIOD_NS)) begin
      fail("frame start too late to plan the last switch");
    end
    steps = 0;
    edges_now = $rtoi($floor((last_full_edge(take_ns, cycles) - start_ns) / (2.0 * RX_F_HALF_NS) + 0.5)) + 1;
    clear_ns = take_ns + real'(cycles + 1) * RING_PERIOD_NS;
    while (edges_now % 4 != want_edges || shared_with_half(last_full_edge(take_ns, cycles)) ||
           last_full_edge(take_ns, cycles) + exact_pause_ns(1'b1) > clear_ns - 0.005) begin
      steps = steps + 1;
      if (steps > 16) begin
        fail("no ring_clk edge within 16 cycles places the last switch");
      end
      take_ns = take_ns + RING_PERIOD_NS;
      edges_now = $rtoi($floor((last_full_edge(take_ns, cycles) - start_ns) / (2.0 * RX_F_HALF_NS) + 0.5)) + 1;
      clear_ns = take_ns + real'(cycles + 1) * RING_PERIOD_NS;
    end

    // let the partition write raise its request with the rate request
    request_ns = take_ns + real'(cycles) * RING_PERIOD_NS;
    access_ns = request_ns - real'(2 * lane + 3) * RING_PERIOD_NS;
    tx_length[id] = 1 << 20;
    tx_count = id + 1;
    allow_gap = 1'b1;
    allow_bad = 1'b1;
    note($sformatf("switch to half rate in frame %0d, RATE taken at %0.3f ns, write of u_sc%0d taken at %0.3f ns, both requests at %0.3f ns",
                   id, take_ns, lane, access_ns, request_ns));
    ring_wait_all();
    pattern_loose_from = drive_tick;
    if (access_ns < take_ns) begin
      wait_until(access_ns - RING_PERIOD_NS + 0.5);
      access_index = ring_post(lane + 1, SC_MU, 1'b1, new_mu, ANSWER_ANY, 1'b0, 16'h0000);
      rate_write_at(1'b1, take_ns, index);
    end else begin
      rate_write_at(1'b1, take_ns, index);
      wait_until(access_ns - RING_PERIOD_NS + 0.5);
      access_index = ring_post(lane + 1, SC_MU, 1'b1, new_mu, ANSWER_ANY, 1'b0, 16'h0000);
    end

    // reset the ring halfway to the next edge
    wait_until(request_ns + RING_HALF_NS);
    note($sformatf("ring reset of %0.1f ns with the write of u_sc%0d pending", RING_RESET_NS, lane));
    assert_ring_reset();
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    ring_wait(index);
    expect_taken(index, take_ns, "the RATE write");
    expect_taken(access_index, access_ns, "the partition write");
    settle_rate(1'b1, id);
    close_pattern_window(id);

    // The first core_clk edge after the request takes it into the synchronizer and the second is the
    // last at full rate, so the write is performed at the first edge after the pause.
    find_pause(take_ns, last_ns, first_ns);
    sync_ns = pin_edge_after(request_ns);
    if (sync_ns < 0.0 || pin_edge_after(sync_ns) < last_ns - 0.01 || pin_edge_after(sync_ns) > last_ns + 0.01 ||
        last_ns < last_full_edge(take_ns, cycles) - 0.01 || last_ns > last_full_edge(take_ns, cycles) + 0.01 ||
        first_ns - last_ns < exact_pause_ns(1'b1) - 0.003 || first_ns - last_ns > exact_pause_ns(1'b1) + 0.003 ||
        first_ns > clear_ns - 0.005) begin
      fail($sformatf("the request of u_sc%0d at %0.3f ns met core_clk edges at %0.3f, %0.3f and %0.3f ns, expected the last full-rate edge at %0.3f ns and the next edge before the ring_clk edge at %0.3f ns",
                     lane, request_ns, sync_ns, last_ns, first_ns, last_full_edge(take_ns, cycles), clear_ns));
    end
    note($sformatf("u_sc%0d saw its request at %0.3f ns and core_clk edges at %0.3f, %0.3f (last at full rate) and %0.3f ns, %0.3f ns before the ring_clk edge that first saw the reset",
                   lane, request_ns, sync_ns, last_ns, first_ns, clear_ns - first_ns));

    // check the register
    index = ring_post(lane + 1, SC_MU, 1'b0, 16'h0000, ANSWER_OK, 1'b0, 16'h0000);
    ring_wait(index);
    if (ring_answer[index][15:0] != old_mu && ring_answer[index][15:0] != new_mu) begin
      fail($sformatf("MU of u_sc%0d reads %0d after the ring reset, neither its old value %0d nor the written %0d",
                     lane, ring_answer[index][15:0], old_mu, new_mu));
    end
    note($sformatf("MU of u_sc%0d reads %0d after the ring reset (old %0d, written %0d)", lane,
                   ring_answer[index][15:0], old_mu, new_mu));
    ring_write(lane + 1, SC_MU, old_mu);
    keep_frames_ahead(600);
    expect_cut(id);
    if (cut_words(id) % 2 != 0) begin
      fail($sformatf("the switch cut frame %0d at an odd word, expected it to cut where every writer had written an even number",
                     id));
    end
    finish_identity_run(id + 2);
    expect_good(id + 1, id + 2);
  endtask

  task automatic run_reset_ring();
    int          first;
    int          last_id;
    int          reset_frame;
    int          index;
    int          taken_edge;
    logic [15:0] mu;
    logic [15:0] ted_gain;

    bring_up(1'b1);
    read_defaults();
    mu = (default_mu[0] == 16'd5) ? 16'd6 : 16'd5;
    ted_gain = default_ted_gain[2] ^ 16'h0011;
    write_mu_all(mu);
    ring_write(3, SC_TED_GAIN, ted_gain);
    start_identity(0, 11, 29, 47, 1'b0, 1'b1, 1'b1, 1'b0);
    schedule_frames(16, 256, drive_tick + 120, first);

    // meet the reset with a packet in flight to every partition
    wait_tick(frame_first_tick(2));
    wait_for_pair(100, reset_frame);
    for (int k = 0; k < 4; k++) begin
      index = ring_post(k + 1, SC_STATUS, 1'b0, 16'h0000, ANSWER_ANY, 1'b0, 16'h0000);
    end
    wait (ring_sent == ring_posted);
    #(2.0);
    note($sformatf("ring reset of %0.1f ns at half rate with packets in flight", RING_RESET_NS));
    assert_ring_reset();
    #(RING_RESET_NS / 2.0);

    // The first packet is taken at the first edge with ring_in_ready set, and u_sc0 must perform it.
    index = ring_post(1, SC_MU, 1'b0, 16'h0000, ANSWER_OK, 1'b1, mu);
    index = ring_post(0, TOP_ID, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'hd570);
    index = ring_post(4, SC_MU, 1'b0, 16'h0000, ANSWER_OK, 1'b1, mu);
    #(RING_RESET_NS / 2.0);
    ring_rst_n = 1'b1;
    ring_wait(index);
    expect_rate(1'b1);
    expect_mu_all(1'b0, mu);
    index = ring_post(3, SC_TED_GAIN, 1'b0, 16'h0000, ANSWER_OK, 1'b1, ted_gain);
    ring_wait(index);

    // A ring reset alone leaves the partitions running, so an access taken at the first edge with
    // ring_in_ready set must be performed.
    note("ring reset alone, then a read of u_sc0 taken at once");
    access_sc0_after_ring_reset(1'b0, mu, taken_edge);
    note($sformatf("read of u_sc0 taken at ring_clk edge %0d after the release returned MU %0d", taken_edge, mu));
    note("ring reset alone, then a write of u_sc0 taken at once");
    mu = mu ^ 16'h0003;
    access_sc0_after_ring_reset(1'b1, mu, taken_edge);
    ring_expect(1, SC_MU, mu);
    note($sformatf("write of u_sc0 taken at ring_clk edge %0d after the release set MU to %0d", taken_edge, mu));

    ring_reset_under_offer();

    last_id = first_frame_after(drive_tick + 10) + 1;
    wait_frame(last_id, 20000.0);
    expect_good(0, last_id);
    note("ring reset left the data path, the rate and the partition registers untouched");

    rate_cuts_under_ring_reset();
  endtask

  task automatic run_reset_all();
    int  first;
    int  release_tick;
    int  resume;
    int  index;
    int  zero_id;
    int  steps;
    real offset_ns;
    string clock_name;

    bring_up(1'b0);
    read_defaults();
    start_identity(0, 19, 38, 57, 1'b0, 1'b1, 1'b0, 1'b1);
    schedule_frames(2, 256, drive_tick + 120, first);
    allow_gap = 1'b1;
    allow_bad = 1'b1;
    steps = 16;

    for (int i = 0; i < steps; i++) begin
      // start two steps at half rate, which the joint reset must clear
      if (i % 8 == 2 || i % 8 == 5) begin
        switch_rate(1'b1, 1'b0, 1'b0, zero_id);
      end
      schedule_frames(3, 256, -1, first);

      // randomize the backlog, the ring traffic and the place in the frame
      ready_mode = READY_RANDOM;
      ready_low_percent = 50;
      ring_ready_percent = 70;
      wait_tick(frame_first_tick(first) + $urandom_range(400));
      for (int j = 0; j < 3; j++) begin
        index = ring_post($urandom_range(4), SC_ID, 1'b0, 16'h0000, ANSWER_ANY, 1'b0, 16'h0000);
      end

      // All three resets start together. Even steps release them together after the longest minimum,
      // odd steps release each after its own minimum. The first eight steps sweep the instant over one
      // ring_clk period, the last eight over one host_clk period.
      if (i < 8) begin
        @(posedge ring_clk);
        offset_ns = real'(i) * 2.0 * RING_HALF_NS / 8.0;
        clock_name = "ring_clk";
      end else begin
        @(posedge host_clk);
        offset_ns = real'(i - 8) * 2.0 * HOST_HALF_NS / 8.0;
        clock_name = "host_clk";
      end
      #(offset_ns);
      assert_rx_reset();
      assert_host_reset();
      assert_ring_reset();
      if (i % 2 == 0) begin
        #(RX_RESET_NS);
        release_rx_reset();
        host_rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end else begin
        #(HOST_RESET_NS);
        host_rst_n = 1'b1;
        #(RING_RESET_NS - HOST_RESET_NS);
        ring_rst_n = 1'b1;
        #(RX_RESET_NS - RING_RESET_NS);
        release_rx_reset();
      end
      drive_half = 1'b0;
      ready_mode = READY_HIGH;
      ring_ready_percent = 100;
      release_tick = drive_tick;
      min_allowed_frame = first_frame_after(release_tick + 3);
      resume = first_frame_after(release_tick + 100);
      if (resume >= tx_count - 1) begin
        schedule_frames(2, 256, -1, first);
      end
      note($sformatf("resets %s, %0.3f ns after a %s edge, expect frame %0d",
                     pick(i % 2 == 0, "released together", "each at its minimum"), offset_ns, clock_name,
                     resume));
      expect_rate(1'b0);
      wait_frame(resume, 10000.0);
      expect_good(resume, resume);
    end
    note("output started cleanly after every release");
  endtask

  // The writers, with equal pointers, overflow at an even pointer four words before the next frame
  // start while tready is held low. No writer has a word to fill, so the cut ends at once, and the
  // writers arm, start with that frame and overflow again 8 core cycles after the first cut. The
  // earlier even round gives how far past the last word read the writers overflow. The frame before
  // the cut frame is lengthened so that a ring_clk edge falls target_ns after the next frame's first
  // core cycle, which leaves both cuts between two ring_clk edges. CUTS is read after the pair and
  // again after two more frame starts, while tready is still low.
  task automatic close_cut_pair(input int offset_words, input real target_ns, output int cut_id,
                                output int resume_id);
    int          before_id;
    int          best_m;
    int          words_read;
    int          pair_cuts;
    int          later_cuts;
    real         best_error;
    real         error;
    logic [15:0] cuts [3];

    // lengthen the frame before the cut frame to set the ring_clk phase
    keep_frames_ahead(3000);
    before_id = upcoming_frame(0, 0, 50);
    cut_id = before_id + 1;
    best_m = 0;
    best_error = RING_PERIOD_NS;
    for (int m = 0; m < 17; m++) begin
      error = tick_time(tx_start[0][before_id] / 2 + 512 + 4 * m) + target_ns - RING_START_NS - RING_HALF_NS;
      error = error - RING_PERIOD_NS * $floor(error / RING_PERIOD_NS + 0.5);
      if (error < 0.0) begin
        error = -error;
      end
      if (error < best_error) begin
        best_error = error;
        best_m = m;
      end
    end
    tx_length[before_id] = 256 + 4 * best_m;
    for (int j = before_id + 1; j < tx_count; j++) begin
      for (int k = 0; k < 4; k++) begin
        tx_start[k][j] = tx_start[k][j - 1] + 2 * tx_length[j - 1];
      end
    end

    // stop the packer so that the writers overflow at word 124 of the cut frame
    words_read = 124 + 2 * best_m - offset_words;
    ring_read(0, TOP_CUTS, cuts[0]);
    allow_gap = 1'b1;
    allow_bad = 1'b1;
    drop_frame = before_id;
    drop_beats = 3 * words_read / 2 - 1;
    ready_mode = READY_DROP_AT;
    note($sformatf("frame %0d of %0d pairs, m_axis_tready low after beat %0d so that frame %0d overflows four words before its end",
                   before_id, tx_length[before_id], drop_beats, cut_id));
    wait (ready_mode == READY_LOW);
    wait_tick(tx_start[0][cut_id + 1] / 2 + 40);
    ring_read(0, TOP_CUTS, cuts[1]);
    wait_tick(tx_start[0][cut_id + 3] / 2 + 40);
    ring_read(0, TOP_CUTS, cuts[2]);
    ready_mode = READY_HIGH;
    resume_id = first_frame_after(drive_tick + 100);

    // Tell from the later starts, which lie a frame apart, whether the cut ended at once, and then
    // require the exact count of the pair.
    pair_cuts = int'(16'(cuts[1] - cuts[0]));
    later_cuts = int'(16'(cuts[2] - cuts[1]));
    note($sformatf("CUTS %0d -> %0d over the pair, %0d over the next two frame starts", cuts[0], cuts[1], later_cuts));
    if (later_cuts == 2) begin
      if (pair_cuts != 2) begin
        fail($sformatf("CUTS counted %0d of the 2 cuts around the start of frame %0d, which lie within one ring cycle",
                       pair_cuts, cut_id + 1));
      end
    end else if (later_cuts == 0) begin
      if (pair_cuts != 1) begin
        fail($sformatf("CUTS counted %0d cuts for one overflow that waited for room", pair_cuts));
      end
    end else begin
      fail($sformatf("CUTS counted %0d cuts over two frame starts into a full buffer, expected 2 or 0", later_cuts));
    end

    // the cut frame must end with the bad-frame beat after its last whole group
    wait_frame(resume_id + 1, 10000.0);
    expect_cut(cut_id);
    if (cut_words(cut_id) != 124) begin
      fail($sformatf("frame %0d overflowed after %0d words, expected 124", cut_id, cut_words(cut_id)));
    end
    expect_good(resume_id, resume_id + 1);
    keep_frames_ahead(5000);
  endtask

  // The writers, with equal pointers, overflow while tready is held low for more than three frame
  // lengths, so their cut waits for room through several frame starts. Subcarriers 1 to 3 start late
  // from a frame that the cut loses, and tready rises so that the room, and with it the end of the cut,
  // comes after the first start of the frame met and before the others. That frame lies within the
  // quiet window and must be lost, the cut must count once, and the frames after must be whole.
  task automatic hold_cut_past_starts(output int open_id, output int resume_id);
    int          sent_id;
    int          cut_id;
    int          met_id;
    int          fall_tick;
    int          cuts_counted;
    logic [15:0] cuts_before;
    logic [15:0] cuts_after;

    // hold tready low until the buffer overflows and long after
    keep_frames_ahead(4000);
    ring_read(0, TOP_CUTS, cuts_before);
    wait_for_pair(20, sent_id);
    allow_gap = 1'b1;
    allow_bad = 1'b1;
    drop_phase = 2;
    ready_mode = READY_DROP;
    wait (ready_mode == READY_LOW);
    fall_tick = drive_tick;
    open_id = (frame_id >= 0) ? frame_id : last_delivered + 1;

    // The buffer fills within one frame length of the fall, so the frame before the one met is lost to
    // the cut and can carry the new skew.
    met_id = upcoming_frame(0, 0, 3 * 256 + 32);
    if (met_id >= tx_count - 4 || frame_first_tick(met_id - 1) < fall_tick + 256 + 32) begin
      fail($sformatf("frame %0d cannot carry the new skew ahead of the frame met", met_id - 1));
    end
    for (int k = 1; k < 4; k++) begin
      lane_skew[k] = LATE_SKEW[k];
      for (int j = met_id - 1; j < tx_count; j++) begin
        tx_start[k][j] = tx_start[0][j] + 2 * LATE_SKEW[k];
      end
    end
    note($sformatf("m_axis_tready low after beat %0d of frame %0d, subcarriers 1 to 3 start %0d, %0d and %0d cycles late from frame %0d",
                   drop_beats, open_id, LATE_SKEW[1], LATE_SKEW[2], LATE_SKEW[3], met_id - 1));

    // raise tready within the starts of the frame met
    wait_tick(tx_start[0][met_id] / 2 + RISE_TICKS);
    ready_mode = READY_HIGH;
    resume_id = met_id + 1;
    note($sformatf("m_axis_tready high again after %0d core cycles, within the starts of frame %0d, expect frame %0d whole",
                   drive_tick - fall_tick, met_id, resume_id));
    wait_frame(resume_id + 1, 10000.0);
    ring_read(0, TOP_CUTS, cuts_after);

    // find the cut frame
    cut_id = open_id;
    while (cut_id < met_id && frame_status[cut_id] != FRAME_BAD) begin
      cut_id = cut_id + 1;
    end
    if (cut_id == met_id) begin
      fail($sformatf("no frame from %0d on was closed with the bad-frame beat", open_id));
    end
    expect_good(open_id, cut_id - 1);
    note($sformatf("frame %0d was cut after %0d words of every writer", cut_id, cut_words(cut_id)));

    // Every start while the writers wait for room is lost, and so is the frame met.
    if (frame_status[met_id] == FRAME_GOOD) begin
      fail($sformatf("frame %0d came out whole, so the cut ended before its first start", met_id));
    end
    for (int id = cut_id + 1; id <= met_id; id++) begin
      if (frame_status[id] != FRAME_NONE) begin
        fail($sformatf("frame %0d was delivered, but it started while the writers waited for room or within the quiet window after",
                       id));
      end
    end

    // count the cut once
    cuts_counted = int'(16'(cuts_after - cuts_before));
    note($sformatf("CUTS %0d -> %0d over the overflow, frames %0d to %0d lost", cuts_before, cuts_after,
                   cut_id + 1, met_id));
    if (cuts_counted != 1) begin
      fail($sformatf("CUTS counted %0d cuts for one overflow that waited for room, expected 1", cuts_counted));
    end
    expect_good(resume_id, resume_id + 1);
  endtask

  task automatic run_tready();
    int          first;
    int          last_id;
    int          cut_frame [2];
    int          resume [2];
    int          cuts_made;
    int          cuts_counted;
    int          latest_cut_tick;
    int          offset_words;
    int          lag_words;
    int          lead_words;
    int          pair_cut;
    int          pair_resume;
    int          late_open;
    int          late_resume;
    logic [15:0] cuts_before;
    logic [15:0] cuts_after;

    bring_up(1'b0);
    read_defaults();
    start_identity(0, 14, 36, 55, 1'b1, 1'b0, 1'b0, 1'b1);
    schedule_frames(48, 256, drive_tick + 120, first);

    // drop tready at random within the rate margin
    note("random m_axis_tready, 4% low");
    ready_mode = READY_RANDOM;
    ready_low_percent = 4;
    wait_frame(2, 10000.0);

    // hold tready low within the buffer
    note("m_axis_tready low for 120 host cycles");
    ready_mode = READY_LOW;
    repeat (120) @(posedge host_clk);
    ready_mode = READY_RANDOM;
    wait_frame(3, 10000.0);

    // Overflow the buffer twice. The packer stops first with both words of a group read and then
    // with the even word alone, so the leading writer fills up at an even pointer and then at an odd
    // one, where the cut needs one more word from it than it has room for.
    for (int round = 0; round < 2; round++) begin
      // The backlog drains at only the rate margin, so tready stays high before the overflow to
      // make the cut land in the frame that is being written when tready falls.
      note("m_axis_tready high while the backlog drains");
      ready_mode = READY_HIGH;
      repeat (2000) @(posedge host_clk);
      ring_read(0, TOP_CUTS, cuts_before);

      // hold tready low until the buffer overflows
      wait_for_pair(20, cut_frame[round]);
      allow_gap = 1'b1;
      allow_bad = 1'b1;
      drop_phase = (round == 0) ? 2 : 1;
      ready_mode = READY_DROP;
      wait (ready_mode == READY_LOW);
      note($sformatf("m_axis_tready low for 700 host cycles after beat %0d of frame %0d", frame_beats,
                     frame_id));

      // Align the frame starts of all subcarriers from a frame that the full buffer loses anyway.
      if (round == 0) begin
        if (frame_first_tick(cut_frame[round] + 2) < drive_tick + 4) begin
          fail($sformatf("frame %0d started before the frame starts could be aligned", cut_frame[round] + 2));
        end
        for (int k = 1; k < 4; k++) begin
          lane_skew[k] = 0;
          lane_odd[k] = lane_odd[0];
          for (int j = cut_frame[round] + 2; j < tx_count; j++) begin
            tx_start[k][j] = tx_start[0][j];
          end
        end
        note($sformatf("frame starts aligned from frame %0d", cut_frame[round] + 2));
      end
      repeat (700) @(posedge host_clk);
      ready_mode = READY_HIGH;
      resume[round] = first_frame_after(drive_tick + 100);
      note($sformatf("m_axis_tready high again, expect frame %0d whole", resume[round]));
      wait_frame(resume[round] + 1, 10000.0);
      ring_read(0, TOP_CUTS, cuts_after);

      // With equal pointers the packer trails the writers by less than a frame start's distance, so
      // the overflow can land in the next frame.
      while (cut_frame[round] + 1 < resume[round] && frame_status[cut_frame[round]] != FRAME_BAD) begin
        cut_frame[round] = cut_frame[round] + 1;
      end

      // An overflow at an even pointer ends its cut at once, so every later frame start meets the
      // full buffer and cuts again until a frame goes through. At an odd pointer the cut waits for
      // room until tready rises, and stays the only one.
      cuts_made = 1;
      if (round == 0) begin
        while (cut_frame[round] + cuts_made < resume[round] &&
               frame_status[cut_frame[round] + cuts_made] != FRAME_GOOD) begin
          cuts_made = cuts_made + 1;
        end
      end

      // CUTS can miss two cuts within one ring cycle, and a cut after the overflow needs a frame start
      // after the quiet window. The last data word of the cut frame bounds the overflow from above.
      latest_cut_tick = frame_last_tick(cut_frame[round]) +
                        2 * ((2 * frame_cut_beats[cut_frame[round]] + 2) / 3) + 4;
      if (real'(frame_first_tick(cut_frame[round] + 1) - latest_cut_tick) * 2.0 * RX_F_HALF_NS <=
          RING_PERIOD_NS) begin
        fail($sformatf("the overflow in frame %0d may lie within one ring cycle of the next frame start",
                       cut_frame[round]));
      end

      // An overflow cut that waits for room counts once, wherever the pointer stands.
      cuts_counted = int'(cuts_after - cuts_before);
      if (cuts_counted == 1 && cuts_made > 1) begin
        cuts_made = 1;
      end
      if (cuts_counted > cuts_made) begin
        fail($sformatf("CUTS counted %0d cuts, more than the %0d that the writers made", cuts_counted,
                       cuts_made));
      end
      if (cuts_counted < cuts_made) begin
        fail($sformatf("CUTS counted %0d of %0d cuts that lie more than a ring cycle apart", cuts_counted,
                       cuts_made));
      end
      note($sformatf("CUTS %0d -> %0d for %0d %s, the overflow %0d core cycles or more before a start",
                     cuts_before, cuts_after, cuts_made, pick(cuts_made == 1, "cut", "cuts"),
                     frame_first_tick(cut_frame[round] + 1) - latest_cut_tick));

      // The cut frame ends where the last subcarrier stopped, lag words behind the leading writer,
      // which overflowed at an even pointer. That gives how far past the last word read the writers
      // overflow, for a close pair of cuts.
      if (round == 0) begin
        lag_words = (tx_start[3][cut_frame[round]] - tx_start[0][cut_frame[round]]) / 4;
        lead_words = cut_words(cut_frame[round]) + lag_words;
        lead_words = lead_words + lead_words % 2;
        offset_words = lead_words + 128 * (cut_frame[round] - drop_frame) - 2 * (drop_beats + 1) / 3 - 128;
        if (offset_words < 0 || offset_words > 16 || offset_words % 2 != 0) begin
          fail($sformatf("the writers overflowed %0d words past the last word read, expected a small even number",
                         offset_words));
        end
        note($sformatf("the leading writer overflowed at word %0d of frame %0d, %0d words past the last word read",
                       lead_words, cut_frame[round], offset_words));
        close_cut_pair(offset_words, CUT_PAIR_TARGET_NS, pair_cut, pair_resume);
      end
    end

    // meet a frame start with the end of a cut that waited
    hold_cut_past_starts(late_open, late_resume);

    last_id = late_resume + 2;
    finish_identity_run(last_id);
    expect_good(0, cut_frame[0] - 1);
    expect_good(resume[0], pair_cut - 1);
    expect_good(pair_resume, cut_frame[1] - 1);
    expect_good(resume[1], late_open - 1);
    expect_good(late_resume, last_id);
    for (int round = 0; round < 2; round++) begin
      if (frame_status[cut_frame[round]] != FRAME_BAD) begin
        fail($sformatf("frame %0d in which the buffer overflowed was not closed as cut", cut_frame[round]));
      end
    end
  endtask

  task automatic run_frames();
    int          id;
    int          first;
    int          last_id;
    int          restart;
    int          lengths [8];
    logic [15:0] cuts_before;
    logic [15:0] cuts_after;

    bring_up(1'b0);
    read_defaults();
    ring_read(0, TOP_CUTS, cuts_before);

    // fail every start with a skew beyond the limit
    note("three frames with lane 2 trailing by 80 cycles");
    start_identity(0, 21, 80, 40, 1'b0, 1'b1, 1'b0, 1'b1);
    schedule_frames(3, 256, drive_tick + 120, first);
    allow_gap = 1'b1;
    allow_bad = 1'b1;

    // let the even lane 2 trail lane 0 by exactly the largest accepted skew
    lane_skew[2] = 64;
    restart = frame_last_tick(2) + 256 + 300;
    lengths = '{260, 300, 516, 388, 772, 1000, 256, 264};
    first = schedule_frame(lengths[0], 1'b0, restart);
    for (int i = 1; i < 8; i++) begin
      id = schedule_frame(lengths[i], 1'b0, -1);
    end
    last_id = schedule_frame(256, 1'b0, -1);
    note($sformatf("frames of 260 to 1000 pairs with skew 0 21 64 40 from tick %0d", restart));

    // change the pair phase of three lanes between frames, both ways
    flip_phase(1, first + 2);
    flip_phase(0, first + 3);
    flip_phase(3, first + 5);
    flip_phase(1, first + 6);
    wait_frame(first, 20000.0);
    allow_gap = 1'b0;
    allow_bad = 1'b0;

    finish_identity_run(last_id - 1);
    for (int i = 0; i < first; i++) begin
      expect_not_good(i);
    end
    expect_good(first, last_id - 1);
    ring_read(0, TOP_CUTS, cuts_after);
    if (cuts_after == cuts_before) begin
      fail("CUTS did not count the failed starts");
    end
    note($sformatf("CUTS %0d -> %0d", cuts_before, cuts_after));
    for (int k = 0; k < 4; k++) begin
      expect_rest_state(k);
    end
  endtask

  // The offset sample adds delta to r1i of one pair, with the partition's loops frozen as the caller
  // set them. It moves the timing error sum by 4096 delta d2i and the phase error by -4096 delta d1q.
  task automatic perturb(input int lane, input int id, input int pair, input int delta,
                         input int d1i, input int d1q, input int d2i, input int d2q,
                         output int capture_tick, output longint ted_sum, output longint pd_sum);
    perturb_lane[perturb_count] = lane;
    perturb_frame[perturb_count] = id;
    perturb_pair[perturb_count] = pair;
    perturb_delta[perturb_count] = delta;
    perturb_level[perturb_count][0] = d1i;
    perturb_level[perturb_count][1] = d1q;
    perturb_level[perturb_count][2] = d2i;
    perturb_level[perturb_count][3] = d2q;
    perturb_count = perturb_count + 1;
    capture_tick = pair_tick(lane, id, pair);
    if (capture_tick < drive_tick + 4) begin
      fail($sformatf("offset sample planned for tick %0d, which has passed", capture_tick));
    end
    ted_sum = 64'sd4096 * delta * d2i;
    pd_sum = -64'sd4096 * delta * d1q;
  endtask

  task automatic run_latency();
    int     first;
    int     last_id;
    int     capture [4];
    longint ted_sum [4];
    longint pd_sum;
    int     kp;
    int     ki;
    int     first_value;
    int     integral;
    int     latency;
    int     d2i [4];
    int     adapt;
    int     index;
    int     reads [4][4];
    int     steep;

    bring_up(1'b0);
    read_defaults();
    for (int k = 0; k < 4; k++) begin
      ring_write(k + 1, SC_CONTROL, 16'h0003);
    end
    start_identity(0, 5, 12, 20, 1'b0, 1'b1, 1'b0, 1'b1);
    schedule_frames(4, 256, drive_tick + 120, first);
    last_id = tx_count - 1;
    d2i = '{1, 1, -1, -3};
    for (int k = 0; k < 4; k++) begin
      perturb(k, 1, 40 + 10 * k, 8, 1, 1, d2i[k], -1, capture[k], ted_sum[k], pd_sum);
      watch_from[k] = capture[k];
      watch_state[k] = 1;
    end

    finish_identity_run(last_id - 1);
    expect_good(0, last_id - 1);
    for (int k = 0; k < 4; k++) begin
      kp = int'(default_ted_gain[k][3:0]);
      ki = int'(default_ted_gain[k][8:4]);
      first_value = sat(longint'(sat(shift_floor(ted_sum[k], kp), 16)), 10);
      integral = sat(shift_floor(ted_sum[k], ki), 20);
      latency = watch_tick[k] - capture[k] + 1;
      note($sformatf("timing loop latency subcarrier %0d (%s pair phase): %0d core cycles, ted_error %0d then %0d",
                     k, pick(lane_odd[k], "odd", "even"), latency, watch_first[k], watch_second[k]));
      if (watch_state[k] != 3) begin
        fail($sformatf("ted_error%0d did not react to the offset sample", k));
      end
      if (latency != 11 + int'(lane_odd[k])) begin
        fail($sformatf("timing loop latency of subcarrier %0d is %0d cycles, expected %0d", k, latency,
                       11 + int'(lane_odd[k])));
      end
      if (watch_first[k] != first_value || watch_second[k] != sat(shift_floor(integral, 10), 10)) begin
        fail($sformatf("ted_error%0d went to %0d then %0d, expected %0d then %0d", k, watch_first[k],
                       watch_second[k], first_value, sat(shift_floor(integral, 10), 10)));
      end
    end

    // Drive every estimate into saturation through a weak channel turned by -45 degrees, which pins w1
    // at 2047 - 2048j. A host reset just before the long first frame keeps the writers idle through it,
    // so only the frames after it reach the stream.
    note("estimates into saturation through a weak channel");
    allow_gap = 1'b1;
    allow_bad = 1'b1;
    index = schedule_frame(256, 1'b0, -1);
    adapt = schedule_frame(5000, 1'b0, -1);
    for (int i = 0; i < 3; i++) begin
      index = schedule_frame(256, 1'b0, -1);
    end
    for (int id = adapt; id < tx_count; id++) begin
      tx_weak[id] = 1'b1;
    end
    weak_first = adapt;
    for (int k = 0; k < 4; k++) begin
      index = ring_post(k + 1, SC_CONTROL, 1'b1, 16'h0006, ANSWER_OK, 1'b1, 16'h0006);
    end
    ring_wait_all();
    if (drive_tick >= frame_first_tick(adapt) - 2) begin
      fail("the estimates were released after the weak channel had started");
    end
    wait_tick(frame_first_tick(adapt) - 2);
    assert_host_reset();
    #(HOST_RESET_NS);
    host_rst_n = 1'b1;

    // hold the estimates and read them back for the frames that follow
    wait_tick(pair_tick(0, adapt, 3400));
    for (int k = 0; k < 4; k++) begin
      index = ring_post(k + 1, SC_CONTROL, 1'b1, 16'h0007, ANSWER_OK, 1'b1, 16'h0007);
    end
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        reads[k][j] = ring_post(k + 1, SC_W1_I + 6'(j), 1'b0, 16'h0000, ANSWER_OK, 1'b0, 16'h0000);
      end
    end
    ring_wait_all();
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        lane_w[k][j] = int'($signed(ring_answer[reads[k][j]][15:0]));
      end
      lane_w_from[k] = adapt + 1;
      note($sformatf("subcarrier %0d holds w1 = (%0d, %0d), w2 = (%0d, %0d)", k, lane_w[k][0], lane_w[k][1],
                     lane_w[k][2], lane_w[k][3]));
      if (lane_w[k][0] != 2047 || lane_w[k][1] != -2048) begin
        fail($sformatf("w1 of subcarrier %0d did not reach its limits of 2047 and -2048", k));
      end
    end
    if (drive_tick >= frame_first_tick(adapt + 1)) begin
      fail("the estimates were read back after the next frame had started");
    end
    finish_identity_run(adapt + 2);
    expect_good(adapt + 1, adapt + 2);

    // Saturate the proportional phase step. With the estimate at its limits, one hand-made pair
    // among zero samples gives a phase error above 2^23, which K_P = 0 passes unscaled. The NCO must
    // then step by 2^23 - 1 and the zero pairs around it by nothing, so PHASE goes from 0 to 7FFF.
    note("proportional phase step into saturation, K_P 0");
    steep = schedule_frame(2000, 1'b1, -1);
    index = schedule_frame(256, 1'b1, -1);
    if (drive_tick + 20 >= frame_first_tick(steep)) begin
      fail("the zero frame was planned after its start had passed");
    end
    raw_frame = steep;
    raw_pair = 1600;
    for (int k = 0; k < 4; k++) begin
      steepest_pair(k, pd_sum);
      note($sformatf("subcarrier %0d pair %04h %04h, phase error %0d", k, raw_sample[k][0], raw_sample[k][1],
                     pd_sum));
      if (pd_sum < 64'sd8388608) begin
        fail($sformatf("no pair reaches a phase error of 2^23 on subcarrier %0d", k));
      end
      index = ring_post(k + 1, SC_CPR_GAIN, 1'b1, 16'h01f0, ANSWER_OK, 1'b1, 16'h01f0);
    end

    // release the phase loops once the weak frame has left them
    wait_tick(frame_last_tick(steep) + 40);
    for (int k = 0; k < 4; k++) begin
      index = ring_post(k + 1, SC_CONTROL, 1'b1, 16'h0005, ANSWER_OK, 1'b1, 16'h0005);
    end
    for (int k = 0; k < 4; k++) begin
      index = ring_post(k + 1, SC_PHASE, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
      index = ring_post(k + 1, SC_FREQ, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
    end
    ring_wait_all();
    if (drive_tick + 20 >= pair_tick(0, steep, raw_pair)) begin
      fail("the phase loops were released after the hand-made pair had been sent");
    end
    wait_tick(frame_last_tick(steep) + raw_pair + 40);
    for (int k = 0; k < 4; k++) begin
      index = ring_post(k + 1, SC_PHASE, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h7fff);
      index = ring_post(k + 1, SC_FREQ, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
    end
    finish_identity_run(steep);
    expect_good(steep, steep);
  endtask

  task automatic run_ring();
    int          first;
    int          last_id;
    int          index;
    int          capture;
    longint      ted_sum;
    longint      pd_sum;
    int          target;
    logic [15:0] cpr_gain;
    logic [15:0] ted_gain;
    int          phase;
    int          integral;
    logic [15:0] partition_id;

    bring_up(1'b0);
    read_defaults();
    // start the four writers in one cycle with equal skews
    start_identity(0, 0, 0, 0, 1'b0, 1'b0, 1'b0, 1'b0);
    schedule_frames(60, 256, drive_tick + 120, first);
    wait_tick(pair_tick(3, 0, 16));

    // send a write and a read of one register back to back
    note("write then read of one register in flight together");
    index = ring_post(3, SC_MU, 1'b1, 16'h0007, ANSWER_OK, 1'b1, 16'h0007);
    index = ring_post(3, SC_MU, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0007);
    ring_wait(index);

    // send two writes to one register, the later one wins
    note("two writes to one register in flight together");
    index = ring_post(2, SC_MU, 1'b1, 16'h0003, ANSWER_OK, 1'b1, 16'h0003);
    index = ring_post(2, SC_MU, 1'b1, 16'h000b, ANSWER_OK, 1'b1, 16'h000b);
    index = ring_post(2, SC_MU, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h000b);
    index = ring_post(0, TOP_RATE, 1'b1, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
    index = ring_post(0, TOP_RATE, 1'b1, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
    index = ring_post(0, TOP_RATE, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
    ring_wait(index);
    write_mu_all(default_mu[0]);

    // read every node with back-pressure on ring_out
    note("reads of every node in flight, random ring_out_ready");
    ring_ready_percent = 40;
    for (int k = 0; k < 4; k++) begin
      index = ring_post(k + 1, SC_W1_I, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0400);
      index = ring_post(0, TOP_ID, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'hd570);
      index = ring_post(k + 1, SC_STATUS, 1'b0, 16'h0000, ANSWER_OK, 1'b1, {14'h0000, lane_odd[k], 1'b1});
      index = ring_post(k + 1, SC_W1_Q, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
      index = ring_post(k + 1, SC_W2_I, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
      index = ring_post(k + 1, SC_W2_Q, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
      index = ring_post(k + 1, SC_PHASE, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
      index = ring_post(k + 1, SC_FREQ, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
      index = ring_post(k + 1, SC_TED, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
      index = ring_post(k + 1, SC_CONTROL, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
      index = ring_post(0, TOP_STATUS, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0002);
    end
    ring_wait(index);
    ring_ready_percent = 100;

    // send unmapped addresses, long hops and finished packets
    note("unmapped addresses, hops past the last node, finished packets");
    index = ring_post(0, 6'h04, 1'b0, 16'h0000, ANSWER_ERROR, 1'b0, 16'h0000);
    index = ring_post(0, 6'h3f, 1'b0, 16'h0000, ANSWER_ERROR, 1'b0, 16'h0000);
    for (int k = 0; k < 4; k++) begin
      index = ring_post(k + 1, 6'h0d, 1'b0, 16'h0000, ANSWER_ERROR, 1'b0, 16'h0000);
      index = ring_post(k + 1, 6'h3f, 1'b1, 16'h1234, ANSWER_ERROR, 1'b0, 16'h0000);
    end
    for (int hop = 5; hop < 8; hop++) begin
      index = ring_post_raw({1'b0, 1'b0, 3'(hop), 1'b1, SC_MU, 16'h0001}, ANSWER_PASS);
    end
    index = ring_post_raw({1'b0, 1'b1, 3'd2, 1'b1, SC_MU, 16'h0001}, ANSWER_UNCHANGED);
    index = ring_post_raw({1'b1, 1'b1, 3'd0, 1'b0, TOP_ID, 16'hbeef}, ANSWER_UNCHANGED);
    ring_wait(index);
    expect_mu_all(1'b1, 16'h0000);

    // write read-only registers and unused bits
    note("writes to read-only registers and unused bits");
    index = ring_post(0, TOP_ID, 1'b1, 16'h1234, ANSWER_ERROR, 1'b0, 16'h0000);
    index = ring_post(0, TOP_ID, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'hd570);
    index = ring_post(0, TOP_CUTS, 1'b1, 16'h00ff, ANSWER_ERROR, 1'b0, 16'h0000);
    index = ring_post(4, SC_W1_I, 1'b1, 16'h0123, ANSWER_OK, 1'b1, 16'h0123);
    index = ring_post(4, SC_W1_I, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0400);
    index = ring_post(4, SC_ID, 1'b1, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
    index = ring_post(4, SC_MU, 1'b1, 16'hfff0 | default_mu[3], ANSWER_OK, 1'b1, 16'hfff0 | default_mu[3]);
    index = ring_post(4, SC_MU, 1'b0, 16'h0000, ANSWER_OK, 1'b1, default_mu[3]);
    index = ring_post(1, SC_CONTROL, 1'b1, 16'hfff8, ANSWER_OK, 1'b1, 16'hfff8);
    index = ring_post(1, SC_CONTROL, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
    ring_wait(index);

    // A write to a read-only register returns the written data without the error bit in a partition,
    // but the error bit and data 0 in the top. Neither changes the register.
    note("the same write to the read-only ID of the top and of every partition");
    ring_read(1, SC_ID, partition_id);
    index = ring_post(0, TOP_ID, 1'b1, 16'h5a3c, ANSWER_ERROR, 1'b0, 16'h0000);
    for (int k = 0; k < 4; k++) begin
      index = ring_post(k + 1, SC_ID, 1'b1, 16'h5a3c, ANSWER_OK, 1'b1, 16'h5a3c);
    end
    index = ring_post(0, TOP_ID, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'hd570);
    for (int k = 0; k < 4; k++) begin
      index = ring_post(k + 1, SC_ID, 1'b0, 16'h0000, ANSWER_OK, 1'b1, partition_id);
    end
    ring_wait(index);
    note("the top returned the error bit, every partition the written data, and no ID changed");

    // apply loop gains on subcarrier 1
    note("CPR and TED gains on subcarrier 1, LMS frozen");
    cpr_gain = {7'h00, 5'd20, 4'd4};
    ted_gain = {7'h00, 5'd4, 4'd10};
    ring_write(2, SC_CONTROL, 16'h0001);
    index = ring_post(2, SC_CPR_GAIN, 1'b1, cpr_gain, ANSWER_OK, 1'b1, cpr_gain);
    index = ring_post(2, SC_TED_GAIN, 1'b1, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
    index = ring_post(2, SC_TED_GAIN, 1'b1, ted_gain, ANSWER_OK, 1'b1, ted_gain);
    index = ring_post(2, SC_TED_GAIN, 1'b0, 16'h0000, ANSWER_OK, 1'b1, ted_gain);
    ring_wait(index);
    target = upcoming_frame(1, 50, 60);
    perturb(1, target, 50, 8, 3, -3, 3, 1, capture, ted_sum, pd_sum);
    integral = sat(shift_floor(ted_sum, 4), 20);
    add_ted_step(1, capture + 10 + int'(lane_odd[1]), sat(longint'(sat(shift_floor(ted_sum, 10), 16)), 10));
    add_ted_step(1, capture + 11 + int'(lane_odd[1]), sat(shift_floor(integral, 10), 10));
    phase = int'(shift_floor(pd_sum, 4));
    wait_tick(capture + 40);
    index = ring_post(2, SC_TED, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'(sat(shift_floor(integral, 10), 10)));
    index = ring_post(2, SC_PHASE, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'(phase >> 8));
    index = ring_post(2, SC_FREQ, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0000);
    index = ring_post(2, SC_W1_I, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0400);
    ring_wait(index);
    note($sformatf("ted_error1 %0d then %0d, PHASE %0d", sat(longint'(sat(shift_floor(ted_sum, 10), 16)), 10),
                   sat(shift_floor(integral, 10), 10), phase >> 8));

    // freeze every loop of subcarrier 1
    note("all loops of subcarrier 1 frozen");
    ring_write(2, SC_CONTROL, 16'h0007);
    target = upcoming_frame(1, 50, 60);
    perturb(1, target, 50, 8, 3, -3, 3, 1, capture, ted_sum, pd_sum);
    wait_tick(capture + 40);
    index = ring_post(2, SC_TED, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'(sat(shift_floor(integral, 10), 10)));
    index = ring_post(2, SC_PHASE, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'(phase >> 8));
    index = ring_post(2, SC_CONTROL, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h0007);
    ring_wait(index);

    // drive the timing loop of subcarrier 2 into saturation with two offset pairs
    note("timing loop of subcarrier 2 into saturation");
    ring_write(3, SC_CONTROL, 16'h0003);
    ring_write(3, SC_TED_GAIN, 16'h0000);
    target = upcoming_frame(2, 60, 60);
    perturb(2, target, 60, 31, 1, 1, 3, 1, capture, ted_sum, pd_sum);
    perturb(2, target, 61, 31, 1, 1, 3, 1, capture, ted_sum, pd_sum);
    capture = capture - 1;
    integral = 0;
    for (int n = 0; n < 3; n++) begin
      add_ted_step(2, capture + 10 + int'(lane_odd[2]) + n,
                   sat(shift_floor(integral, 10) + (n < 2 ? sat(ted_sum, 16) : 0), 10));
      integral = sat(longint'(integral) + (n < 2 ? ted_sum : 0), 20);
    end
    wait_tick(capture + 40);
    index = ring_post(3, SC_TED, 1'b0, 16'h0000, ANSWER_OK, 1'b1, 16'h01ff);
    ring_wait(index);

    // read back the writable registers, which packets to the other nodes pass without changing
    note("writable registers of every partition after the ring traffic");
    expect_registers(0, 16'h0000, default_mu[0], default_cpr_gain[0], default_ted_gain[0]);
    expect_registers(1, 16'h0007, default_mu[1], cpr_gain, ted_gain);
    expect_registers(2, 16'h0003, default_mu[2], default_cpr_gain[2], 16'h0000);
    expect_registers(3, 16'h0000, default_mu[3], default_cpr_gain[3], default_ted_gain[3]);

    // end with the next whole frame, since the stream runs on
    last_id = first_frame_after(drive_tick + 10);
    finish_identity_run(last_id);
    expect_good(0, last_id);
  endtask

  // run the test

  initial begin : watchdog
    wait (watchdog_armed);
    while ($realtime < watchdog_ns) begin
      #(1000.0);
    end
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
  end

  // Shared bench state is set up here rather than in the main sequence, so that no process holds a
  // value across a delay that another process changes.
  initial begin : setup
    rx_rst_n = 1'b0;
    host_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_tick = 0;
    vector_base = 0;
    vector_lines = 0;
    for (int i = 0; i < HISTORY_TICKS; i++) begin
      tick_edge[i] = -1.0;
    end
    restore_bench();
    bench_ready = 1'b1;
  end

  initial begin : main
    wait (bench_ready);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", run_seed)) begin
      run_seed = 1;
    end
    trace_beats = $test$plusargs("trace");
    if (!$value$plusargs("only=%s", run_part)) begin
      run_part = "";
    end
    watchdog_ns = 200000.0;
    watchdog_armed = 1'b1;
    note("start");

    case (test_name)
      "workload":   run_vectors("workload", 1'b0);
      "half":       run_vectors("half", 1'b1);
      "disturb":    run_vectors("disturb", 1'b0);
      "ratechange": run_ratechange();
      "ratecarrier": run_ratecarrier();
      "reset_core": run_reset_core();
      "reset_host": run_reset_host();
      "reset_ring": run_reset_ring();
      "reset_all":  run_reset_all();
      "tready":     run_tready();
      "frames":     run_frames();
      "ring":       run_ring();
      "latency":    run_latency();
      "latency_ring": begin
        run_latency();
        run_ring();
      end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("done after %0d core cycles", drive_tick));
    $display("FIGURE cycles %0d", drive_tick);
    $display("BENCH PASS");
    $finish;
  end

endmodule
