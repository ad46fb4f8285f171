Partition with a routed repair stage and a moved ring clock target (sc-11)
=========================================================================

This run (flow of commit d7bbaaf) rebuilt the partition from the ring clock
balance stage, on the RTL
of run sc-9 (f4a35fe), to mend the two sign-off misses of run sc-10 and to
bring the placed cells under the ceiling of 50,000. Three flow settings
changed, each from a cause read in run sc-10:

- Clock skew. Sign-off's clock skew is the spread of every register in shift
  mode, where ``scan_clk`` enters on both clock ports. In run sc-10 the ring
  tree stood 28 ps after the core tree. The balance stage had matched the two
  on placement estimates (core 194.9 ps, ring 207.0 ps behind six delay
  buffers), and routing then took the core tree to 177.6 ps and the ring tree
  to 206.0 ps. The stage now aims the ring tree 16 ps below the core tree's
  estimated mean (``BALANCE_OFFSET``) and stops with five buffers::

     balance: core_clk 194.9 ps, ring_clk 182.8 ps, difference to the target -3.9 ps
     balance: 5 delay buffers

- Cells. The shift-mode hold stage's margin of 20 ps on placement estimates
  had added 1,533 buffers, one on nearly every chain hop, for one input path
  that routing had shortened in run sc-9. At 10 ps it adds 5, and the placed
  partition has 49,593 cells against 51,000.
- Slew and the last hold misses. A new stage repairs slew and shift-mode hold
  on the routed database's extracted wires (``5_3_eco``, with the top's
  repair script ``flow/scripts/eco.tcl``), and routes again only the nets of
  the cells that it adds. It split the 86-load net of ``u_lms`` and raised
  shift-mode hold to 12 ps at FF::

     [INFO RSZ-0034] Found 1 slew violations.
     [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
     [INFO RSZ-0046] Found 108 endpoints with hold violations.
     [INFO RSZ-0032] Inserted 108 hold buffers.
     eco: 109 cells inserted, 0 resized, 0 moved
     eco: 218 nets to route (0 of them dropped here), 49416 keep their wires
     eco: after
     worst slack min 12.0

  A first pass of the stage at a hold margin of 5 ps left 7.1 ps at FF (101
  endpoints under 12 ps), which is why the margin is 12 ps: flat timing of the
  top reads hold inside a partition a few ps worse than the partition alone.

``signoff run signoff/ptd_sc.toml -j 4 --record`` passed every check and
failed only on the two pending rows of run sc-10, which no longer fail
(``nothing fails under the pending row ...: remove the row``). The rows were
removed, and ``signoff run signoff/ptd_sc.toml -j 4`` printed::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ptd_sc: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

In shift mode the registers now arrive from 170.9 to 184.0 ps at SS (mean
177.8 ps); in full mode the ring tree's mean is 181.8 ps against the core
tree's 177.7 ps.

=========================  ===========  ===========
Figure                     sc-10        sc-11
=========================  ===========  ===========
Setup slack, worst (ps)    +11.0        +15.4 (full, SS)
Hold slack, worst (ps)     +11.0        +12.0 (FF)
Slew, worst (ps)           336.6 (FF)   within 320
Clock skew (ps)            36.4 (fail)  13.1 (goal 30)
Clock latency (ps)         206.0        181.8 (goal 240)
IR drop                    0.112%       0.108% (limit 1.0%)
Die (um)                   166.968 x    166.968 x 65.880
                           65.880
Placed cells               51,000       49,593 (ceiling 50,000)
Cell area (um2)            6,293.0      6,190.7
SLVT share                 32.1%        33.0%
Power, workload (mW)       18.7         18.5
DRC                        0            0
=========================  ===========  ===========

The project's own checks pass on this database (``runs/sc-11_own_checks.txt``):
the scan flush of both chains with the functional inputs toggling, the
four-state reset, the flat timing of every mode at both corners (least setup
+15.4 ps, least hold +12.0 ps) and the per-sink insertion of ``core_clk``
(2,525 sinks, 175.8 to 189.8 ps, skew 14.0 ps, 42.1 ps derated).
