Ring pins ahead of core pins, and leaves moved by estimate (top-25)
==================================================================

This run took the top of run top-24 from its shift repair stage (5_4) with two
changes: the shift stage matched each partition's ring clock pin 11 ps before
its core clock pin (``SCAN_RING_LEAD``), and a first version of a new stage
(5_5) trimmed the late top register leaves on the extracted wires. That version
moved a late leaf onto the input net of the buffer that fed it, by the delay
of that buffer, and gave other late leaves the best timed master. The
functional and shift-mode hold stages followed (5_6, 5_7), then finish, views
and GDS. This version of the stage was not kept.

Why the lead
------------

Flat timing of run top-24 failed on one path inside a partition, which the
top's sign-off does not see because it reads the partitions through their
views: shift-mode hold at FF from ``u_sc0/u_regs/acc_ack`` (``core_clk``) to
``u_sc0/u_ack_sync/stage_q[0][0]`` (``ring_clk``), -4.3 ps. In flat timing
the two trees part near the scan port, with 210 to 250 ps of top tree below
that point to each partition pin, and the 5% derate applies to both; the partition's own
sign-off parts them at its pins. A scratch session on run top-24's flat
netlist listed every hold path under 40 ps between the two trees inside the
partitions: core to ring -4.3 to 2.0 ps (FF) and 2.8 to 11.9 ps (SS), ring
to core 20.9 to 27.4 ps (FF) and none under 40 ps at SS. A lead of 11 ps
centres the FF window.

Stage figures
-------------

The shift stage ended with the ring pins 11.7, 10.3, 3.7 and 9.7 ps before
the core pins of ``u_sc0`` to ``u_sc3`` at SS (each partition is matched on
the larger of its SS and FF offsets). The trim stage, at SS against the
partitions' mean register arrival (408.1 ps)::

   trim: clkbuf_leaf_7_core_clk, 10 registers at 437.7 ps, moved before the clock buffer wire2418, about 411.6 ps
   trim: clkbuf_u_sram3_lane0_u_memory_rclk, 1 registers at 254.7 ps, moved before the clock buffer clkbuf_1_1_0_host_clk_tree, about 220.3 ps
   trim: core_clk, 0 chains shortened, 10 leaves moved, 5 masters changed, 2 cells removed
   trim: host_clk, 0 chains shortened, 2 leaves moved, 1 masters changed, 0 cells removed

Results
-------

``signoff run signoff/ptd_top.toml -j 10 --record`` passed every item but
``levels``, which failed because the run's folder held no sign-off record of
the partition (``no run of its own has judged this GDS``); its figures:
setup +5.3 ps, hold +2.7 ps, clock skew 61.0 ps. With no partition record the
power figure (81.4 mW) counts the top alone. The project's flat timing
passed in every mode and corner (shift-mode hold at FF +1.4 ps at
``rx_sample1[9]``).

The per-sink skew did not follow the estimates. ``core_clk`` read 107.3 ps
(credited, against 100 ps; 112.8 ps in run top-24): the ``u_align0`` lane
registers, whose leaves moved onto the input net of ``wire2418``, came at up
to 459.9 ps from ``rx_clk_f`` instead of 465.3 ps, not the 25 ps earlier
reckoned, because the buffer that now drove them took eight more leaves. ``host_clk`` read
92.1 ps against 80 ps (81.0 ps in run top-24): the SRAM read clock of
``u_sram3_lane0`` came 69 ps earlier (192.6 ps from the port) where 34 ps
had been reckoned. A moved pin's nets have no extracted wire, so the stage
could not time the move it made.

The rate-switch netlist simulation (``scripts/rate_switch.py``) failed on this
layout: 30 beats of the first frame, before any switch, differed from the
symbols sent (797 failures counted by the bench), while every later frame was
exact and every phase at the rate mux output lasted at least 470.5 ps. It was
not traced. The SRAM read clock of ``u_sram3_lane0``, 69 ps earlier than in
run top-24, is the largest change near the read path, whose SRAM view is
typical only. The scan flush and the four-state check passed. Run top-26
passes the simulation.

Next
----

The trim stage changes masters only, each candidate timed on the extracted
wires, first of a late leaf's own buffer and then of the buffer that feeds
it (run top-26).
