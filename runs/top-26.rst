Late top leaves trimmed by timed master swaps (top-26)
=====================================================

This run took the top of run top-25 from its shift repair stage (5_4, with
the ring pins matched 11 ps before the core pins) through the trim stage as
committed (5_5), the functional and shift-mode hold stages (5_6, 5_7),
finish, views and GDS. The trim stage changes masters only: a leaf whose
registers' mean comes more than 12 ps after the partitions' mean register
arrival gets the master of its own buffer that brings it nearest, each
candidate timed on the extracted wires, and where it is still late the
buffer that feeds it is tried the same way, judged by the latest leaf below
it. No step may bring a leaf more than 8 ps before the target.

Stage figures
-------------

At SS against the partitions' mean (408.1 ps; the top's registers 410.8 ps),
from ``build/ptd_top/logs/5_5_trim_leaves.log``::

   trim: core_clk, 15 leaves more than 12 ps after the target
   trim: clkbuf_leaf_7_core_clk, 1 leaves, latest 29.6 ps after the target, BUFx6f_ASAP7_75t_SL, now 16.7 ps
   trim: clkbuf_leaf_10_core_clk, 1 leaves, latest 31.8 ps after the target, BUFx6f_ASAP7_75t_SL, now 18.5 ps
   trim: clkdelay_leaf_48, 1 leaves, latest 24.8 ps after the target, BUFx6f_ASAP7_75t_SL, now -1.2 ps
   trim: wire2418, 9 leaves, latest 23.6 ps after the target, BUFx10_ASAP7_75t_SL, now 23.6 ps
   trim: core_clk, 16 masters changed
   trim: host_clk, 3 leaves more than 12 ps after the target
   trim: clkbuf_u_sram3_lane0_u_memory_rclk, 1 leaves, latest 27.7 ps after the target, BUFx4f_ASAP7_75t_SL, now 1.2 ps
   trim: clkbuf_leaf_34_host_clk_tree, 2 leaves, latest 29.7 ps after the target, BUFx12f_ASAP7_75t_L, now 17.9 ps
   trim: host_clk, 4 masters changed

No master of ``wire2418`` brought its latest leaf nearer. The functional hold
stage and the shift-mode hold stage then added their buffers as in run top-24
(127 hold buffers in 5_7).

Sign-off
--------

``signoff run signoff/ptd_top.toml -j 10 --record`` printed::

   PASS  slack        75 of 75 items passed, 67 s
   PASS  drc          3 of 3 items passed, 949 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS ptd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===========  ===========  ===========
Figure                     top-24       top-25       top-26
=========================  ===========  ===========  ===========
Setup slack, worst (ps)    +0.6         +5.3         +4.7
Hold slack, worst (ps)     +1.8         +2.7         +1.5
Clock skew, goal 80 (ps)   63.8         61.0         61.9
Cell area (um2)            1,799.7      1,801.1      1,802.4
Power, workload (mW)       156.2        not comparable  156.2
=========================  ===========  ===========  ===========

The worst setup path is ``rx_sample1[9]`` into ``u_sc1`` at full rate and SS,
and the worst hold path ``rx_sample1[25]`` into ``u_sc1`` in shift mode at FF.
Run top-25's power counts the top alone, because its folder held no record of
the partition's sign-off (its ``levels`` item failed for that reason).

The project's own checks (``runs/top-26_own_checks.txt``)
---------------------------------------------------------

Flat timing passes in every mode and corner. Shift-mode hold at FF is +0.1 ps
at ``rx_sample1[25]``, the worst path. Between the two trees inside the
partitions, a scratch session on this flat netlist read core to ring +6.9 ps
at least (``u_sc0/u_ack_sync``, -4.3 ps in run top-24) and ring to core
+8.3 ps at least (``u_sc1/u_regs/acc_error``, 20.9 ps before).

The per-sink skew of ``host_clk`` passes (71.8 ps against 80 ps, 81.0 ps in
run top-24). That of ``core_clk`` still fails: 106.7 ps credited against
100 ps (112.8 ps in run top-24), over 413.3 to 458.8 ps from ``rx_clk_f``.
Only 51 of the 10,863 sinks come after 448 ps: the 48 ``u_align0`` lane 0
registers (453.9 to 458.8 ps) behind the leaves of ``wire2418``, which the
best masters brought 13 ps earlier but not to the target, and three more at
about 453.7 ps (``_601_``, ``_602_`` and ``write_state_q[3]``), whose leaves'
means stood within the stage's 12 ps. The next sinks stand at 445.4 ps. The
scan flush, the four-state check and the rate switch pass, and the
utilization is 38.2%.

What is left
------------

The stage judges a leaf by its registers' mean, where the limit holds the
latest register, and it cannot make the ``wire2418`` branch, a chain of
long-wire buffers in the top's 12 um register column, shorter. A version that
judged each leaf by its latest register and tried two buffers above a late
leaf was started on the same shift stage output: it made the same sixteen
``core_clk`` swaps, and neither ``wire2418`` nor ``wire2419`` found a master
that brought the latest register below them (23.8 ps after the target) nearer
without taking another one more than 8 ps early. It was stopped after the
stage's decisions and not kept. With the 51
late sinks at 445 ps the credited figure would come, by the derate's
arithmetic, to about 93 ps. The
``rx_sample`` ports keep under 5 ps of setup and 2 ps of hold.
