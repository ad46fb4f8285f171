Top balanced to the partition's arrival under the trunk's driver (top-13)
=========================================================================

This run rebuilt the top from its balance stage (4_2) to GDS with the flow
of commits 3c2cb48, 956ac6a and 78764e8, on the partition of run sc-6,
unchanged. Its sign-off fails on clock-pin slew, and its per-sink
``core_clk`` skew is wider than run top-12's, so commit daf0047 reverted
those three commits: the flow on ``main`` builds run top-12 again, which
stays the signed-off top. ``git checkout 78764e8`` gives this run's flow.

What the flow changed
---------------------

- The top balances its registers to the partition's mean ``core_clk`` and
  ``ring_clk`` arrival measured one corner a session with the partition's
  clock ports driven by the top trunk's ``BUFx12f`` (162.7 ps and 183.6 ps at
  SS, 99.7 ps and 108.3 ps at FF), instead of the figure written under the
  partition's own constraints with a ``BUFx4`` driver (179.1 ps). In the flat
  top of run top-12 the partitions' registers came 164.8 ps after their pins.
- A leaf delay buffer of the functional repair stage counts 27 ps instead of
  20 ps.
- The shift stage (5_4) pulls whole late leaves one buffer nearer the root
  before single registers, and hangs a register only onto a net that clocks
  fewer than ten registers; the functional hold stage (5_5) repairs setup
  first.

The last change came within the run. The first shift stage, with the flow of
956ac6a, hung 63 ``u_align0`` registers one by one onto one long-wire
buffer's net (``wire2395``), each move read as 40 ps earlier on the old
wires; routed, that net took 68.5 ps at FF, and shift-mode hold from
``u_sc0`` into ``u_align0`` missed by 20.7 ps (a session with the fast corner
alone; the stage's own timing read -26.7 ps), and functional setup by
1.3 ps (the next stage's first reading). The functional hold stage started on
it was stopped, and both stages were run again with 78764e8.

Stage figures
-------------

From the stages' logs (the flow's own timing with both corners loaded, not
sign-off's):

- 4_2: the top's registers 34.3 ps before the partitions' on placement
  estimates, one delay buffer at the register root, then 0.8 ps after.
- 5_1 (global route): no overflow; worst setup +5.0 ps, hold +10.0 ps after
  its repair. 5_2 (detailed route): 0 violations, 0 antenna violations.
- 5_3: the top's registers 374.3 ps against the partitions' 367.0 ps on 5_2's
  extracted wires, no trunk buffer; 3 ``core_clk`` leaf delay buffers (run
  top-12: about 40), 133 ``ring_clk``, 2 ``host_clk``; setup +43.6 ps, hold
  +12.0 ps.
- 5_4: 19 leaves pulled; the top's shift-mode registers 530.2 to 575.8 ps
  instead of 538.5 to 622.1 ps on the stage's estimate; 679 hold buffers;
  worst shift-mode hold +7.8 ps after the reroute.
- 5_5: functional setup -5.7 ps on arrival (the ``rx_sample`` ports into
  ``u_sc1``), repaired by resizing 323 cells; no hold repair needed; setup
  +30.9 ps, hold +10.5 ps after the reroute. Finish: setup +33.1 ps, hold
  +10.5 ps.

Sign-off
--------

``signoff run signoff/ptd_top.toml -j 8 --record`` on the routed top
printed::

   FAIL  clocks       36 of 39 items passed, 479 s
           fail slew/full/TT: 62.033 ps (at most 60), rate_delay_q[0]$_DFF_P_/CLK; 5 of 1741 pins over
           fail slew/half/TT: 62.033 ps (at most 60), rate_delay_q[0]$_DFF_P_/CLK; 5 of 1741 pins over
           fail slew/shift/TT: 62.033 ps (at most 60), rate_delay_q[0]$_DFF_P_/CLK; 5 of 1741 pins over
   SIGNOFF FAIL ptd_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other group passed, drc included (2,490 s). The figures that
``--record`` wrote to ``runs/signoff.csv`` were taken back out, since the
flow that made them was reverted; they were:

=========================  ===========  ===========
Figure                     top-12       top-13
=========================  ===========  ===========
Setup slack, worst (ps)    +12.9        +29.8
Hold slack, worst (ps)     +4.0         +5.4
Clock skew, goal 80 (ps)   55.0         76.2
Cell area (um2)            1,740.8      1,746.3
Power, workload (mW)       155.7        155.6
DRC, sign-off deck         0            0
=========================  ===========  ===========

The clock skew is the widest spread of one clock's register arrivals in
sign-off's timing output (``sink`` rows): ``rx_clk_f`` in full mode at SS,
12 registers at 164.0 to 240.1 ps; ``core_clk`` at SS 362.1 to 418.2 ps
(56.1 ps), ``scan_clk`` at FF 300.5 to 361.8 ps (61.3 ps).

The project's own checks
------------------------

Excerpts are in ``runs/top-13_own_checks.txt``. The routed picture in
``runs/ptd_top_routed.png`` stays that of run top-12.

- Scan flush of all five chains, the four-state reset and the rate switch
  (470.7 ps high, 470.5 ps low at the rate mux output): PASS.
- Flat timing: FAIL. Functional modes pass at both corners (setup +10.4 ps,
  hold +28.4 ps at SS and +8.4 ps at FF). Shift-mode hold at FF -0.1 ps on
  one endpoint (``rx_sample3[25]`` into ``u_sc3``; top-12: -3.0 ps on 62);
  at SS -10.0 ps on four endpoints inside the partitions, from
  ``u_regs/acc_ack`` to ``u_ack_sync/stage_q[0][0]``, worst in ``u_sc2``;
  these paths were not read further.
- Clock insertion: ``core_clk`` FAIL, 377.2 to 435.3 ps over 10,863 sinks,
  skew 58.1 ps, 128.9 ps derated against 100 ps (top-12: 36.7 ps and
  110.5 ps). The partitions' registers 383.3 to 401.5 ps, the top's 377.2 to
  435.3 ps. ``host_clk`` passes (35.5 ps, 74.0 ps derated).
- Utilization 37.8% against 52%: FAIL, as before; SLVT 18.3% of the top's
  cells.

Diagnosis
---------

- The balance fix did what it was for: the top's registers and the
  partitions' stood 7.3 ps apart at stage 5_3 (run top-12's read 4.1 ps
  there and was 19.2 ps apart in flat timing).
- The shift stage's pulls undid it. The core tree below the test mux is the
  same in both modes, so every leaf and register that the shift stage hangs
  nearer the root also comes earlier in functional mode, and the moves were
  judged on the old extraction, where a pin that a net gains has no wire.
  On the routed top the earliest top registers are those of a small leaf
  hung one level up (``u_align2/running`` 377.2 ps, three registers on
  ``net2390`` behind ``wire2391``, a ``BUFx3``), and the latest are the top's
  control registers (``u_reset/u_core_sync``, ``u_rate_sync``, ``skew_q``,
  ``rate_delay_q[1]``, 428.6 to 435.3 ps). Of these, ``skew_q[0]``'s path was
  read: its leaf buffer ``clkbuf_leaf_0_core_clk`` takes 56.9 ps on the late
  clock path and hangs on ``net2391`` behind the long-wire buffer
  ``wire2392``.
- The slew miss is the same cause: ``net2391``, driven by ``wire2392``
  (``BUFx6f_ASAP7_75t_SL``, placed for a long wire), took ten registers
  from the register pulls (``rate_delay_q[0]``, ``quiet_q``,
  ``cut_toggle_q``, ``_602_`` among them) beside its leaf buffers, 16 pins
  over 58 um; 62.0 ps at TT against 60 ps at ``rate_delay_q[0]``. The same
  load is the likely reason for the late leaves behind it (not measured
  apart).
- The shift stage also pulled two leaves of the ``rx_clk_f`` reset
  synchronizer and the falling-edge register ``enable_full``; ``rx_clk_f``'s
  12 registers now spread 76.2 ps in full mode at SS, where run top-12's
  widest clock spread was 55.0 ps. Which of these moves set it was not
  read.

Next fixes
----------

- Keep the balance to the partition's arrival under the trunk's driver and
  the 27 ps leaf step.
- Pull late top leaves in the functional repair stage, where the
  ``core_clk`` per-sink skew is judged, and only by whole leaves; leave the
  shift stage the single registers that run top-12 moved.
- Judge any clock move on wires estimated for the new connection (not the
  old extraction), and hang registers only onto nets driven by the tree's
  own buffers, not onto long-wire buffers.
