Partition with hold margin between its two clock trees (sc-7)
=============================================================

This run took the partition of run sc-6 from its shift-mode hold stage
(``4_4_shift_hold``) through routing, finish, views and GDS, with the paths
between its ``core_clk`` and ``ring_clk`` trees repaired to a hold margin of
their own, 45 ps at FF in shift mode on the placement estimate
(``flow/scripts/cross_hold.tcl``). Every earlier stage's content stamp matched
run sc-6's. The reason is the flat timing of run top-29: shift-mode hold at FF
from ``u_sc0/u_regs/acc_ack`` to ``u_sc0/u_ack_sync/stage_q[0][0]`` missed by
3.1 ps there, where the partition's own routed timing gave +28.5 ps, because at
the top the two trees part far above the partition's pins.

From ``build/ptd_sc/logs/4_4_shift_hold.log``::

   cross_hold: 85 registers on the tree of ring_clk
   cross_hold: 2571 registers on the tree of core_clk
   cross_hold: 0 endpoints from ring_clk to core_clk under 45 ps
   cross_hold: 1 endpoints from core_clk to ring_clk under 45 ps
   cross_hold: u_ack_sync/stage_q[0][0]$_SDFF_PN0_/D from 32.9 to 55.5 ps with 2 buffers

Timed on this run's routed database at FF in shift mode with its extracted
parasitics, that path has +52.6 ps, and the least of the 18 paths from the
``core_clk`` tree to the ``ring_clk`` tree is now +43.9 ps
(``u_regs/acc_error`` to ``u_ring_node/result_error``), against +28.5 ps in
run sc-6. The whole sign-off printed::

   SIGNOFF PASS ptd_sc: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and its figures were written to ``runs/signoff.csv`` with ``--record``.

=========================  ===========  ===========
Figure                     sc-6         sc-7
=========================  ===========  ===========
Setup slack, worst (ps)    +9.4         +12.5 (full, SS)
Hold slack, worst (ps)     +7.8         +7.4 (FF)
Clock skew (ps)            16.4         17.3 (goal 30)
Clock latency (ps)         186.4        185.9 (goal 240)
Placed cells               49,848       49,850
Cell area (um2)            6,231.0      6,231.2
Power, workload (mW)       18.7         18.7
IR drop                    0.122%       0.122% (limit 1.0%)
DRC                        0            0
=========================  ===========  ===========

The project's own checks pass on this database (``runs/sc-7_own_checks.txt``):
the scan flush of both chains, the four-state reset, the flat timing of every
mode at both corners and the per-sink insertion of ``core_clk`` (2571 sinks,
177.7 to 195.2 ps, skew 17.6 ps, 46.2 ps derated). The placed cell count is
150 below the ceiling of 50,000.
