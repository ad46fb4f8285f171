Top with the fixes of top-4 and the repair stages on routed wires (top-5)
========================================================================

This run took the top of RTL commit f9bcaaf, on the partition of run sc-5,
with the fixes that run top-4 called for, and ran the whole sign-off on it
from commit ab241f4 (``signoff run signoff/ptd_top.toml -j 4``, 37 minutes).
Detailed routing ended with no marker, and so did each repair stage's routing.

What the fixes gained
---------------------

============================  ==========================  ==========================
Item                          top-4                       top-5
============================  ==========================  ==========================
electrical (slew, ports)      24 pins over, 2 ports       pass
crossings                     4 unlisted                  pass
IR drop, VDD and VSS          2.75%, 2.99%                pass (under 2%)
clock slew at TT              80.8 ps at 22 pins          pass
setup, worst                  +12.4 ps                    -63.3 ps
hold, worst                   -115.4 ps (shift, SS)       -50.0 ps (shift, FF)
routing rules                 1 marker                    9,000 and more
insertion goals               not stated per clock        pass
clock_skew_ns                 251.2 ps                    220.2 ps
============================  ==========================  ==========================

Three faults of the new repair stages
-------------------------------------

The functional repair stage delayed early register leaves, and took the
partitions' clock pins for registers, because their timing views make them
sequential. It put eleven buffers in front of ``u_sc2/core_clk``::

   fail setup/full/SS: -0.063284 ns (at least 0), u_sc2/sc_sym_valid to cut_toggle_q$_SDFFE_PN0P_/D

Blocks are now left out, and a trial on this database adds nine buffers on five
leaves only.

The repair stages wrote the database after extraction, which drops the
router's patches, so sign-off's routing check found 7,708 minimum-area and
1,173 corner-spacing markers on M2 to M5 that the router had mended, and the
GDS missed one wire. The database is now written before extraction.

Shift-mode hold at the partitions' inputs stayed open (134 endpoints, down to
-50.0 ps at FF and -36.9 ps at TT), because the shift-mode stage repaired with
a margin of 5 ps at the slow and fast corners only. Its margin is now 20 ps.

The skew figure spans every tree in shift mode. The top's own registers on the
ring tree are reached with the partitions' ring pins, whose trees inside run
192 ps later, while the top's core registers are balanced to the partitions'
registers, so ``scan_clk`` reaches the top's registers over 220 ps. No stage
balances the top's own registers of the five trees against each other yet.
