Partition signed off with the rate pause port (sc-6)
====================================================

This run took the partition of RTL commit 59908fb, which adds the ``rate_pause``
input and the NCO advance after a rate switch, through the same flow as run
sc-5. The scan-swapped cell area grew from 6,139.7 to 6,278.0 um², so the
floorplan stage sized the die to 168.156 x 65.880 um at 58%. The whole sign-off
printed::

   SIGNOFF PASS ptd_sc: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and its figures were written to ``runs/signoff.csv`` with ``--record``.

=========================  ===========  ===========
Figure                     sc-5         sc-6
=========================  ===========  ===========
Setup slack, worst (ps)    +20.0        +9.4 (full, SS)
Hold slack, worst (ps)     +8.3         +7.8 (FF)
Clock skew (ps)            22.4         16.4 (goal 30)
Clock latency (ps)         192.2        186.4 (goal 240)
Placed cells               49,195       49,848
Cell area (um2)            6,139.7      6,231.0
Utilization                57.9%        57.9%
Power, workload (mW)       18.5         18.7
IR drop                    0.108%       0.122% (limit 1.0%)
DRC, routing markers       0, 0         0, 0
=========================  ===========  ===========

Setup after placement was -41.5 ps, against -7.4 ps in sc-5, and -68.2 ps
after the tree and its balancing. Repair against the propagated clocks brought
it to +12.1 ps and global routing left +5.1 ps. Detailed routing took longer to
converge (six markers for several iterations before the last cleared them).

The project's own checks pass on this database (``runs/sc-6_own_checks.txt``):
the scan flush of both chains, the four-state reset, the flat timing of every
mode at both corners and the per-sink insertion of ``core_clk`` (2571 sinks,
177.8 to 194.5 ps, skew 16.7 ps, 45.2 ps derated). The placed cell count is
152 below the ceiling of 50,000.
