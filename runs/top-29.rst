Column tree with a last threshold-voltage swap stage (top-29)
=============================================================

This run took the routed top of run top-28 (``COLUMN_TREES=core_clk`` and
``BALANCE_TRUNK_DELAYS=1``, both now the defaults) through a new last stage,
``5_8_swap_vt`` (``flow/scripts/swap_vt.tcl``), then finish, views and GDS.
Every earlier stage's content stamp matched run top-28's, so those stages were
not run again. The partition is that of run sc-6.

The swap stage
--------------

The stage changes masters only: an RVT or LVT cell on the worst setup path of
an endpoint under 3 ps gets its SLVT twin, which has the same outline and pins,
so no cell moves and no wire changes. It runs one corner and one mode a
session: it chooses at SS with the full-rate constraints, then checks hold at
FF in each mode and would take back any swap that left under 5 ps. From
``build/ptd_top/logs/5_8_swap_vt.log``::

   swap: 4 endpoints under 3 ps of setup
   swap: hold6509 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL at u_sc1/rx_sample[9], setup -1.3 to 10.3 ps
   swap: hold6508 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL at u_sc1/rx_sample[24], setup -1.3 to 10.3 ps
   swap: hold6506 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL at u_sc1/rx_sample[4], setup 1.5 to 13.1 ps
   swap: hold6507 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL at u_sc3/rx_sample[4], setup 1.6 to 13.2 ps
   swap: hold6509 keeps BUFx2_ASAP7_75t_SL, hold 10.8 ps (ptd_top_shift.sdc)
   swap: hold6508 keeps BUFx2_ASAP7_75t_SL, hold 11.0 ps (ptd_top_shift.sdc)
   swap: hold6506 keeps BUFx2_ASAP7_75t_SL, hold 10.4 ps (ptd_top_shift.sdc)
   swap: hold6507 keeps BUFx2_ASAP7_75t_SL, hold 10.5 ps (ptd_top_shift.sdc)

In full and half mode the same four swaps kept 78.9 to 79.5 ps of hold at FF.
Each swap bought about 11.6 ps of setup at SS for about 3 ps of shift-mode
hold at FF. The stage's own extraction read -1.3 ps at ``rx_sample1[9]``, as
sign-off had in run top-28.

Sign-off
--------

``signoff run signoff/ptd_top.toml -j 8 --record`` printed::

   PASS  slack        75 of 75 items passed, 76 s
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS ptd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first run of the same command in a build folder that had no record of the
partition's own run failed only ``levels`` ("no run of its own has judged
this GDS"); with run sc-6's sign-off folder copied beside it, the second run
passed.

=========================  ===========  ===========  ===========
Figure                     top-26       top-28       top-29
=========================  ===========  ===========  ===========
Setup slack, worst (ps)    +4.7         -1.3         +6.1
Hold slack, worst (ps)     +1.5         +2.6         +2.6
Clock skew, goal 80 (ps)   61.9         72.0         72.0
Cell area (um2)            1,802.4      1,739.4      1,739.4
Power, workload (mW)       156.2        155.7        155.7
IR drop (%)                1.35         1.35         1.35
=========================  ===========  ===========  ===========

The project's own checks
------------------------

Run on this top with the project's check scripts of commit ded4740
(``runs/top-29_own_checks.txt``):

- per-sink clock insertion passes: ``core_clk`` 439.2 to 474.9 ps from
  ``rx_clk_f``, 99.3 ps credited against 100 ps (the top's 579 sinks 450.6 to
  474.9 ps, each partition 16.7 ps); ``host_clk`` 68.7 ps against 80 ps;
- flat timing fails at one endpoint: shift mode FF hold -3.1 ps from
  ``u_sc0/u_regs/acc_ack`` (``core_clk`` tree) to
  ``u_sc0/u_ack_sync/stage_q[0][0]`` (``ring_clk`` tree), a path inside the
  partition. Full-rate setup at SS is +5.5 ps and every crossing path passes
  (+1.7 ps at the least);
- scan flush, four-state check and the rate-switch netlist simulation pass;
  utilization 37.7% against 52%.

The flat hold path was traced. In the partition's own routed timing at FF in
shift mode it has +28.5 ps, the least of the 18 paths from the ``core_clk``
tree to the ``ring_clk`` tree (the next has +43.0 ps), so flat timing reads
it 31.6 ps worse. At the top the two trees part at the ``scan_clk`` port,
about 200 ps of tree above the partition's pins, and flat timing derates the
launch tree early and the capture tree late over that length, while the
partition's own timing starts both at its pins. ``u_sc0``'s ring pin comes
6.1 ps before its core pin at FF (the other partitions' 19 to 21 ps), where
the shift stage aims at 11 ps; at SS it comes 15.3 ps before. Run top-26 passed the same path
by little on a different tree (worst flat figure +0.1 ps). Three changes on
the routed top were timed here and none gives the 3.1 ps: taking out the
long-wire buffer ``wire2389`` in front of ``u_sc0``'s ring pin, routed, moves
the pin 2.1 ps earlier at FF; the SLVT masters for the two LVT buffers of the
ring branch, 2.0 ps; a slower master for ``u_sc0``'s trunk buffer, 2.3 ps
later on the core pin, at the cost of 2 ps of the top's shift-mode hold.

Decision
--------

Kept, and built by ``make``: sign-off passes with more margin than run
top-26 at both sample-port limits, and the per-sink skew, a limit of the
specification that run top-26 missed, passes. The flat shift-mode hold miss
inside ``u_sc0`` is open in ``signoff/pending``. The margin it needs belongs to
the partition, whose paths between its two trees must carry the top's OCV
between the trees above its pins.
