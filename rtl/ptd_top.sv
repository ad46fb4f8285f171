// Dacite-PTD top level

module ptd_top
  import ptd_pkg::*;
(
  input  logic                 rx_clk_f,
  input  logic                 rx_clk_h,
  input  logic                 rx_rst_n,
  input  logic [RX_WORD_W-1:0] rx_sample0,
  input  logic [RX_WORD_W-1:0] rx_sample1,
  input  logic [RX_WORD_W-1:0] rx_sample2,
  input  logic [RX_WORD_W-1:0] rx_sample3,
  output logic [TED_W-1:0]     ted_error0,
  output logic [TED_W-1:0]     ted_error1,
  output logic [TED_W-1:0]     ted_error2,
  output logic [TED_W-1:0]     ted_error3,
  input  logic                 host_clk,
  input  logic                 host_rst_n,
  output logic [255:0]         m_axis_tdata,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic                 m_axis_tlast,
  output logic [1:0]           m_axis_tuser,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 ring_in_valid,
  input  logic [RING_W-1:0]    ring_in_data,
  output logic                 ring_in_ready,
  output logic                 ring_out_valid,
  output logic [RING_W-1:0]    ring_out_data,
  input  logic                 ring_out_ready,
  input  logic                 scan_clk,
  input  logic                 test_mode,
  input  logic                 scan_en,
  // Only the core and ring chains pass through the partitions in RTL. The flow stitches the others.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]           scan_out
);

  localparam int PTR_W       = SRAM_ADDR_W + 1;
  localparam int RATE_SETTLE = 6;

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_ARMED,
    WRITE_SKEW,
    WRITE_RUN,
    WRITE_CUT
  } write_state_t;

  // clocks and resets
  logic core_clk;
  logic rx_f_clk_tree;
  logic rx_h_clk_tree;
  logic host_clk_tree;
  logic ring_clk_tree;
  logic sel_half;
  logic rate_half_req;
  logic rx_f_rst_n;
  logic rx_h_rst_n;
  // Both synchronized resets also clear the other side's pointer reset synchronizer asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic host_rst_n_sync;
  /* verilator lint_on SYNCASYNCNET */
  logic ring_rst_n_sync;
  logic rate_clear;
  logic xing_core_rst_n;
  logic xing_host_rst_n;

  // partition outputs
  logic [3:0][4*SYM_W-1:0] sc_sym;
  logic [3:0]              sc_sym_valid;
  logic [3:0]              sc_sym_sof;

  // ring links, link 0 leaves the top node
  logic [4:0]              ring_valid;
  logic [4:0][RING_W-1:0]  ring_data;
  logic [4:0]              ring_ready;
  logic                    ring_in_ready_q;
  logic                    acc_req;
  logic                    acc_write;
  logic [5:0]              acc_addr;
  logic [15:0]             acc_wdata;
  logic                    acc_ack;
  logic [15:0]             acc_rdata;
  logic                    acc_error;

  // scan links through the partitions
  logic [4:0]              scan_core;
  logic [4:0]              scan_ring;

  // write side
  logic [3:0]                  align_start;
  logic [3:0]                  align_running;
  logic [3:0]                  align_overflow;
  logic [3:0][PTR_W-1:0]       write_pointer;
  logic [3:0][PTR_W-1:0]       write_gray;
  logic [3:0]                  wen;
  logic [3:0][SRAM_ADDR_W-1:0] waddr;
  logic [3:0][SRAM_DATA_W-1:0] wdata_lane0;
  logic [3:0][SRAM_DATA_W-1:0] wdata_lane1;
  logic [PTR_W-1:0]            read_pointer;
  write_state_t                write_state_q;
  write_state_t                write_state_next;
  logic [6:0]                  quiet_q;
  logic                        rate_wait_q;
  logic [2:0]                  rate_settle_q;
  logic [5:0]                  skew_q;
  logic                        fill_settled_q;
  logic [PTR_W-1:0]            lead_q;
  logic [PTR_W-1:0]            fill_target;
  logic [PTR_W-1:0]            fill_target_q;
  logic [PTR_W-2:0]            lead_pair_next;
  logic                        rate_seen_q;
  logic                        rate_change;
  logic                        arm;
  logic                        stop;
  logic                        cut_begin;
  logic                        any_sof;
  logic                        all_started;
  logic                        all_at_target;
  logic                        lead_step;
  logic                        cut;
  logic                        cut_start;
  logic                        count_rst_n;
  logic                        writers_running_q;
  logic [2:0]                  cut_count_q;
  logic [2:0]                  cut_gray_q;

  // read side
  logic                        ren;
  logic [SRAM_ADDR_W-1:0]      raddr;
  logic                        read_ready;
  logic                        read_enable;
  logic [3:0][SRAM_DATA_W-1:0] rdata_lane0;
  logic [3:0][SRAM_DATA_W-1:0] rdata_lane1;

  // clock and reset control
  top_clock u_clock (
    .rx_clk_f      (rx_clk_f),
    .rx_clk_h      (rx_clk_h),
    .host_clk      (host_clk),
    .ring_clk      (ring_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .rx_f_rst_n    (rx_f_rst_n),
    .rx_h_rst_n    (rx_h_rst_n),
    .rate_half_req (rate_half_req),
    .scan_en       (scan_en),
    .core_clk      (core_clk),
    .rx_f_clk_tree (rx_f_clk_tree),
    .rx_h_clk_tree (rx_h_clk_tree),
    .host_clk_tree (host_clk_tree),
    .ring_clk_tree (ring_clk_tree),
    .sel_half      (sel_half)
  );

  top_reset u_reset (
    .rx_rst_n        (rx_rst_n),
    .host_rst_n      (host_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .rx_clk_f        (rx_f_clk_tree),
    .rx_clk_h        (rx_h_clk_tree),
    .core_clk        (core_clk),
    .host_clk        (host_clk_tree),
    .ring_clk        (ring_clk_tree),
    .rx_f_rst_n      (rx_f_rst_n),
    .rx_h_rst_n      (rx_h_rst_n),
    .core_rst_n      (core_rst_n),
    .host_rst_n_sync (host_rst_n_sync),
    .ring_rst_n_sync (ring_rst_n_sync),
    .rate_clear      (rate_clear),
    .xing_core_rst_n (xing_core_rst_n),
    .xing_host_rst_n (xing_host_rst_n)
  );

  // The rate select changes only while core_clk is stopped, a whole rx_clk_f cycle or more before the
  // next edge, so the writers and the partitions take it without a synchronizer and act on the new rate
  // at the first edge after the pause.
  // The seen rate follows through a reset too, so that a reset at half rate is not taken for a switch.
  always_ff @(posedge core_clk) begin
    rate_seen_q <= sel_half;
  end

  assign rate_change = sel_half ^ rate_seen_q;

  // register ring, top node first
  ring_node u_ring (
    .clk           (ring_clk_tree),
    .rst_n         (ring_rst_n_sync),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .in_ready      (ring_in_ready_q),
    .out_valid     (ring_valid[0]),
    .out_data      (ring_data[0]),
    .out_ready     (ring_ready[0]),
    .local_blocked (1'b0),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata),
    .acc_error     (acc_error)
  );

  top_regs u_regs (
    .clk              (ring_clk_tree),
    .rst_n            (ring_rst_n_sync),
    .rate_clear       (rate_clear),
    .acc_req          (acc_req),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_ack          (acc_ack),
    .acc_rdata        (acc_rdata),
    .acc_error        (acc_error),
    .rate_half_req    (rate_half_req),
    .sel_half         (sel_half),
    .writers_running  (writers_running_q),
    .cut_count_gray   (cut_gray_q)
  );

  // The ring reset gates the handshakes at the block's ports, because the node registers clear only at
  // the first ring_clk edge of the reset, and a transfer there must not be seen from outside.
  assign ring_in_ready  = ring_in_ready_q & ring_rst_n_sync;
  assign ring_out_valid = ring_valid[4] & ring_rst_n_sync;
  assign ring_out_data  = ring_data[4];
  assign ring_ready[4]  = ring_out_ready;

  // scan chains through the partitions
  assign scan_core[0] = scan_in[0];
  assign scan_ring[0] = scan_in[2];
  assign scan_out     = {1'b0, 1'b0, scan_ring[4], 1'b0, scan_core[4]};

  // The samples reach the partitions unregistered, because the partition input register is the capture register.

  ptd_sc u_sc0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk_tree),
    .ring_rst_n     (ring_rst_n_sync),
    .rate_half      (sel_half),
    .rx_sample      (rx_sample0),
    .ted_error      (ted_error0),
    .sc_sym         (sc_sym[0]),
    .sc_sym_valid   (sc_sym_valid[0]),
    .sc_sym_sof     (sc_sym_sof[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_ready  (ring_ready[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .ring_out_ready (ring_ready[1]),
    .scan_en        (scan_en),
    .scan_in_core   (scan_core[0]),
    .scan_in_ring   (scan_ring[0]),
    .scan_out_core  (scan_core[1]),
    .scan_out_ring  (scan_ring[1])
  );

  ptd_sc u_sc1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk_tree),
    .ring_rst_n     (ring_rst_n_sync),
    .rate_half      (sel_half),
    .rx_sample      (rx_sample1),
    .ted_error      (ted_error1),
    .sc_sym         (sc_sym[1]),
    .sc_sym_valid   (sc_sym_valid[1]),
    .sc_sym_sof     (sc_sym_sof[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_ready  (ring_ready[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .ring_out_ready (ring_ready[2]),
    .scan_en        (scan_en),
    .scan_in_core   (scan_core[1]),
    .scan_in_ring   (scan_ring[1]),
    .scan_out_core  (scan_core[2]),
    .scan_out_ring  (scan_ring[2])
  );

  ptd_sc u_sc2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk_tree),
    .ring_rst_n     (ring_rst_n_sync),
    .rate_half      (sel_half),
    .rx_sample      (rx_sample2),
    .ted_error      (ted_error2),
    .sc_sym         (sc_sym[2]),
    .sc_sym_valid   (sc_sym_valid[2]),
    .sc_sym_sof     (sc_sym_sof[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_ready  (ring_ready[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .ring_out_ready (ring_ready[3]),
    .scan_en        (scan_en),
    .scan_in_core   (scan_core[2]),
    .scan_in_ring   (scan_ring[2]),
    .scan_out_core  (scan_core[3]),
    .scan_out_ring  (scan_ring[3])
  );

  ptd_sc u_sc3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk_tree),
    .ring_rst_n     (ring_rst_n_sync),
    .rate_half      (sel_half),
    .rx_sample      (rx_sample3),
    .ted_error      (ted_error3),
    .sc_sym         (sc_sym[3]),
    .sc_sym_valid   (sc_sym_valid[3]),
    .sc_sym_sof     (sc_sym_sof[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_ready  (ring_ready[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .ring_out_ready (ring_ready[4]),
    .scan_en        (scan_en),
    .scan_in_core   (scan_core[3]),
    .scan_in_ring   (scan_ring[3]),
    .scan_out_core  (scan_core[4]),
    .scan_out_ring  (scan_ring[4])
  );

  // writers, one per subcarrier

  top_align u_align0 (
    .clk           (core_clk),
    .rst_n         (xing_core_rst_n),
    .sc_sym        (sc_sym[0]),
    .sc_sym_valid  (sc_sym_valid[0]),
    .sc_sym_sof    (sc_sym_sof[0]),
    .arm           (arm),
    .stop          (stop),
    .cut_begin     (cut_begin),
    .fill_target   (fill_target),
    .read_pointer  (read_pointer),
    .start         (align_start[0]),
    .running       (align_running[0]),
    .overflow      (align_overflow[0]),
    .write_pointer (write_pointer[0]),
    .write_gray    (write_gray[0]),
    .wen           (wen[0]),
    .waddr         (waddr[0]),
    .wdata_lane0   (wdata_lane0[0]),
    .wdata_lane1   (wdata_lane1[0])
  );

  top_align u_align1 (
    .clk           (core_clk),
    .rst_n         (xing_core_rst_n),
    .sc_sym        (sc_sym[1]),
    .sc_sym_valid  (sc_sym_valid[1]),
    .sc_sym_sof    (sc_sym_sof[1]),
    .arm           (arm),
    .stop          (stop),
    .cut_begin     (cut_begin),
    .fill_target   (fill_target),
    .read_pointer  (read_pointer),
    .start         (align_start[1]),
    .running       (align_running[1]),
    .overflow      (align_overflow[1]),
    .write_pointer (write_pointer[1]),
    .write_gray    (write_gray[1]),
    .wen           (wen[1]),
    .waddr         (waddr[1]),
    .wdata_lane0   (wdata_lane0[1]),
    .wdata_lane1   (wdata_lane1[1])
  );

  top_align u_align2 (
    .clk           (core_clk),
    .rst_n         (xing_core_rst_n),
    .sc_sym        (sc_sym[2]),
    .sc_sym_valid  (sc_sym_valid[2]),
    .sc_sym_sof    (sc_sym_sof[2]),
    .arm           (arm),
    .stop          (stop),
    .cut_begin     (cut_begin),
    .fill_target   (fill_target),
    .read_pointer  (read_pointer),
    .start         (align_start[2]),
    .running       (align_running[2]),
    .overflow      (align_overflow[2]),
    .write_pointer (write_pointer[2]),
    .write_gray    (write_gray[2]),
    .wen           (wen[2]),
    .waddr         (waddr[2]),
    .wdata_lane0   (wdata_lane0[2]),
    .wdata_lane1   (wdata_lane1[2])
  );

  top_align u_align3 (
    .clk           (core_clk),
    .rst_n         (xing_core_rst_n),
    .sc_sym        (sc_sym[3]),
    .sc_sym_valid  (sc_sym_valid[3]),
    .sc_sym_sof    (sc_sym_sof[3]),
    .arm           (arm),
    .stop          (stop),
    .cut_begin     (cut_begin),
    .fill_target   (fill_target),
    .read_pointer  (read_pointer),
    .start         (align_start[3]),
    .running       (align_running[3]),
    .overflow      (align_overflow[3]),
    .write_pointer (write_pointer[3]),
    .write_gray    (write_gray[3]),
    .wen           (wen[3]),
    .waddr         (waddr[3]),
    .wdata_lane0   (wdata_lane0[3]),
    .wdata_lane1   (wdata_lane1[3])
  );

  // count cycles since the last frame start of any subcarrier
  assign any_sof = |(sc_sym_valid & sc_sym_sof);

  always_ff @(posedge core_clk) begin
    if (!xing_core_rst_n) begin
      quiet_q <= '0;
    end else if (any_sof) begin
      quiet_q <= '0;
    end else if (quiet_q <= 7'(MAX_SKEW)) begin
      quiet_q <= quiet_q + 1'b1;
    end
  end

  // Hold the writers back after a rate switch until the pairs captured before the pause have left the
  // partitions, and arm them then without the quiet window, so that a frame starting right after the
  // pause is written. The last word before the pause reaches the writers with the seventh edge after it.
  always_ff @(posedge core_clk) begin
    if (!xing_core_rst_n) begin
      rate_wait_q   <= 1'b0;
      rate_settle_q <= '0;
    end else if (rate_change) begin
      rate_wait_q   <= 1'b1;
      rate_settle_q <= '0;
    end else begin
      if (write_state_next == WRITE_ARMED) begin
        rate_wait_q <= 1'b0;
      end
      if (rate_settle_q != 3'(RATE_SETTLE)) begin
        rate_settle_q <= rate_settle_q + 1'b1;
      end
    end
  end

  // follow the furthest write pointer
  always_comb begin
    lead_step = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (write_pointer[k] == lead_q + 1'b1) begin
        lead_step = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!xing_core_rst_n) begin
      lead_q <= '0;
    end else if (lead_step) begin
      lead_q <= lead_q + 1'b1;
    end
  end

  // Cut words run up to the next even pointer past the furthest one, taken in the first cut cycle once
  // the last data writes have reached the lead. The reader then always sees whole groups, and a cut with
  // every pointer equal and even still writes a cut group that closes the frame.
  assign lead_pair_next = (PTR_W-1)'((lead_q + PTR_W'(lead_step)) >> 1);

  always_ff @(posedge core_clk) begin
    if (!xing_core_rst_n) begin
      fill_target_q <= '0;
    end else if (cut_begin) begin
      fill_target_q <= {lead_pair_next + 1'b1, 1'b0};
    end
  end

  assign fill_target = fill_target_q;

  always_comb begin
    all_at_target = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (write_pointer[k] != fill_target) begin
        all_at_target = 1'b0;
      end
    end
  end

  // arm, check skew and cut
  assign all_started = &(align_running | align_start);
  assign cut         = |align_overflow | rate_change;

  always_comb begin
    write_state_next = write_state_q;
    case (write_state_q)
      WRITE_IDLE: begin
        if (rate_wait_q ? rate_settle_q == 3'(RATE_SETTLE) : quiet_q > 7'(MAX_SKEW)) begin
          write_state_next = WRITE_ARMED;
        end
      end
      WRITE_ARMED: begin
        if (rate_change) begin
          write_state_next = WRITE_IDLE;
        end else if (|align_start && all_started) begin
          write_state_next = WRITE_RUN;
        end else if (|align_start) begin
          write_state_next = WRITE_SKEW;
        end
      end
      WRITE_SKEW: begin
        if (cut) begin
          write_state_next = WRITE_CUT;
        end else if (all_started) begin
          write_state_next = WRITE_RUN;
        end else if (skew_q == 6'(MAX_SKEW - 1)) begin
          write_state_next = WRITE_CUT;
        end
      end
      WRITE_RUN: begin
        if (cut) begin
          write_state_next = WRITE_CUT;
        end
      end
      WRITE_CUT: begin
        if (fill_settled_q && all_at_target) begin
          write_state_next = WRITE_IDLE;
        end else if (fill_settled_q && rate_wait_q && rate_settle_q == 3'(RATE_SETTLE)) begin
          write_state_next = WRITE_ARMED;
        end
      end
      default: begin
        write_state_next = WRITE_IDLE;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!xing_core_rst_n) begin
      write_state_q     <= WRITE_IDLE;
      skew_q            <= '0;
      fill_settled_q    <= 1'b0;
      writers_running_q <= 1'b0;
    end else begin
      write_state_q     <= write_state_next;
      fill_settled_q    <= stop;
      writers_running_q <= (write_state_next == WRITE_RUN);
      if (write_state_q == WRITE_SKEW) begin
        skew_q <= skew_q + 1'b1;
      end else begin
        skew_q <= '0;
      end
    end
  end

  // Only the ring reset clears the cut count, so a reset of the write side alone never counts as a cut.
  reset_sync u_count_reset (
    .clk       (core_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (count_rst_n)
  );

  assign cut_start = xing_core_rst_n & (write_state_next == WRITE_CUT) & !stop;

  // count the cuts in Gray code for the ring clock
  always_ff @(posedge core_clk) begin
    if (!count_rst_n) begin
      cut_count_q <= '0;
      cut_gray_q  <= '0;
    end else begin
      if (cut_start) begin
        cut_count_q <= cut_count_q + 1'b1;
      end
      cut_gray_q <= cut_count_q ^ (cut_count_q >> 1);
    end
  end

  // The first cut cycle lets the last data writes reach the lead pointer before any cut word.
  assign arm       = (write_state_q == WRITE_ARMED) | (write_state_q == WRITE_SKEW);
  assign stop      = (write_state_q == WRITE_CUT);
  assign cut_begin = stop & !fill_settled_q;

  // buffer memories, one pair per subcarrier

  sram_2clk_128x64 u_sram0_lane0 (
    .wclk  (core_clk),
    .wen   (wen[0]),
    .waddr (waddr[0]),
    .wdata (wdata_lane0[0]),
    .rclk  (host_clk_tree),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata_lane0[0])
  );

  sram_2clk_128x64 u_sram0_lane1 (
    .wclk  (core_clk),
    .wen   (wen[0]),
    .waddr (waddr[0]),
    .wdata (wdata_lane1[0]),
    .rclk  (host_clk_tree),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata_lane1[0])
  );

  sram_2clk_128x64 u_sram1_lane0 (
    .wclk  (core_clk),
    .wen   (wen[1]),
    .waddr (waddr[1]),
    .wdata (wdata_lane0[1]),
    .rclk  (host_clk_tree),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata_lane0[1])
  );

  sram_2clk_128x64 u_sram1_lane1 (
    .wclk  (core_clk),
    .wen   (wen[1]),
    .waddr (waddr[1]),
    .wdata (wdata_lane1[1]),
    .rclk  (host_clk_tree),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata_lane1[1])
  );

  sram_2clk_128x64 u_sram2_lane0 (
    .wclk  (core_clk),
    .wen   (wen[2]),
    .waddr (waddr[2]),
    .wdata (wdata_lane0[2]),
    .rclk  (host_clk_tree),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata_lane0[2])
  );

  sram_2clk_128x64 u_sram2_lane1 (
    .wclk  (core_clk),
    .wen   (wen[2]),
    .waddr (waddr[2]),
    .wdata (wdata_lane1[2]),
    .rclk  (host_clk_tree),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata_lane1[2])
  );

  sram_2clk_128x64 u_sram3_lane0 (
    .wclk  (core_clk),
    .wen   (wen[3]),
    .waddr (waddr[3]),
    .wdata (wdata_lane0[3]),
    .rclk  (host_clk_tree),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata_lane0[3])
  );

  sram_2clk_128x64 u_sram3_lane1 (
    .wclk  (core_clk),
    .wen   (wen[3]),
    .waddr (waddr[3]),
    .wdata (wdata_lane1[3]),
    .rclk  (host_clk_tree),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata_lane1[3])
  );

  // read side and host stream
  top_readout u_readout (
    .host_clk     (host_clk_tree),
    .host_rst_n   (xing_host_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (xing_core_rst_n),
    .write_gray   (write_gray),
    .read_pointer (read_pointer),
    .read_enable  (read_enable),
    .read_ready   (read_ready),
    .ren          (ren),
    .raddr        (raddr)
  );

  top_packer u_packer (
    .clk           (host_clk_tree),
    .rst_n         (host_rst_n_sync),
    .pointer_rst_n (xing_host_rst_n),
    .lane0_rdata   (rdata_lane0),
    .lane1_rdata   (rdata_lane1),
    .read_ready    (read_ready),
    .read_enable   (read_enable),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

endmodule
