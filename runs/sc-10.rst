Partition with slew and shift-mode hold margins (sc-10)
=======================================================

This run rebuilt the partition from the shift-mode hold stage at commit
7590f35, on the RTL of run sc-9 (f4a35fe). Two flow settings changed:

- Global routing repairs slew with a 10% margin (``SLEW_MARGIN`` in
  ``SC_GRT``).
- The shift-mode hold stage repairs to a 20 ps margin (``SC_SHIFT_HOLD``).

The hold miss of run sc-9 is gone, but the slew repair did not reach the
86-load net of ``u_lms``, and the clock skew goal still fails.
``signoff run signoff/ptd_sc.toml -j 4`` printed::

   FAIL  electrical   13 of 19 items passed, 621 s
         fail slew/full/SS: 8 pins over; worst u_lms/_08710_/A 0.3207 ns (at most 0.32)
         fail slew/full/FF: 38 pins over; worst u_lms/_08279_/C 0.3366 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 621 s
   FAIL  goals        2 of 3 items passed, 0 s
         fail clock_skew_ns: 0.036397 (at most 0.03)
   SIGNOFF FAIL ptd_sc (not signed off): 26 passed; failed: electrical, goals

The skew comes from the ring clock tree, whose registers now arrive at a mean
of 206 ps at SS against 177.6 ps for ``core_clk`` (185.8 ps in run sc-8).
The balance stage can only delay the ring tree, not bring it earlier. The
cause was not traced in this run. Both misses are listed in
``signoff/pending``.

=========================  ===========  ===========
Figure                     sc-8         sc-10
=========================  ===========  ===========
Setup slack, worst (ps)    +12.9        +11.0 (full, SS)
Hold slack, worst (ps)     +7.7         +11.0 (shift, FF)
Clock skew (ps)            17.3         36.4 (goal 30)
Clock latency (ps)         186.5        206.0 (goal 240)
Die (um)                   168.156 x    166.968 x 65.880
                           65.880
Die area (um2)             11,078       11,000 (goal 11,080)
Placed cells               49,784       51,000
Cell area (um2)            6,226.3      6,293.0
Power, workload (mW)       18.7         18.7
IR drop                    0.122%       0.112% (limit 1.0%)
DRC                        0            0
=========================  ===========  ===========

The project's own checks pass on this database
(``runs/sc-10_own_checks.txt``): the scan flush of both chains with the
functional inputs toggling, the four-state reset, the flat timing of every
mode at both corners (least setup +11.0 ps, least hold +11.1 ps) and the
per-sink insertion of ``core_clk`` (2,525 sinks, 175.3 to 189.6 ps, skew
14.3 ps, 42.4 ps derated).
