Top with the trees balanced for shift mode (top-11)
===================================================

This run rebuilt both levels from a clean checkout on a new machine with
``make`` at 8 threads. The partition came out exactly as in run sc-6 (the same
49,848 cells, setup +9.4 ps, hold +7.8 ps, clock skew 16.4 ps), and its whole
sign-off again printed::

   SIGNOFF PASS ptd_sc: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top took the flow of commit 7d4cee4 to GDS and its views, and then ran
the whole sign-off (``signoff run signoff/ptd_top.toml -j 8 --record``). The
die is unchanged, 197.694 x 284.580 um. The sign-off line::

   SIGNOFF FAIL ptd_top (not signed off): 27 passed; failed: slack; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

with these two lines::

   fail hold/shift/FF: -0.003937 ns (at least 0), u_readout/read_gray_q[0]$_SDFF_PN0_/QN to u_readout/u_read_sync/stage_q[0][0]$_SDFF_PN0_/D; 4 of 4263 endpoints miss, by 0.006142 ns in all
   fail clock_skew_ns: 0.080746 (at most 0.08)

Every other check passes, DRC, LVS, IR drop, the gate-level bench, mutants and
coverage included. The figures were written to ``runs/signoff.csv``.

=========================  ===========  ===========
Figure                     top-10       top-11
=========================  ===========  ===========
Setup slack, worst (ps)    +18.1        +35.7
Hold slack, worst (ps)     +10.2        -3.9 (shift, FF)
Clock skew, goal 80 (ps)   355.1        80.7
Placed cells               13,243       13,433
Cell area (um2)            1,667.2      1,710.5
Power, workload (mW)       155.5        155.7
IR drop (limit 2.0%)       pass         1.35%
DRC, sign-off deck         0            0
=========================  ===========  ===========

What changed and what it gained
-------------------------------

In run top-10 the ring tree's 120 top registers came with the partitions'
``ring_clk`` pins, about 180 ps before every other register of the top. The
top's own clock skew in shift mode, where one clock runs through every tree,
was 355.1 ps against the 80 ps goal.

- Ring leaves in the functional repair stage: 178 delay buffers put the ring
  registers of 18 leaves behind chains of 8 to 11 buffers, from 236.5 to
  282.3 ps up to the partitions' 449.1 ps (pins plus 186.4 ps).
- Shift-mode tree balance after the scan pin match, on the extracted wires
  (``scan_trees`` lines of the stage's log)::

     scan_trees: u_test_mux        571 registers, 552.7 to 606.9 ps, mean 561.1 ps
     scan_trees: u_rx_f_test_mux    12 registers, 559.7 to 649.5 ps, mean 584.2 ps
     scan_trees: u_host_test_mux  1027 registers, 637.1 to 682.1 ps, mean 646.8 ps
     scan_trees: u_ring_test_mux   124 registers, 474.0 to 507.4 ps, mean 493.1 ps
     scan_trees: the top's registers 474.0 to 682.1 ps, 208.1 ps apart
     scan_trees: u_reset/u_rx_f_sync/chain_q[1]$_DFF_PN0_/CLK moves from u_reset/u_rx_f_sync/net2371 to u_reset/u_rx_f_sync/net2372, u_rx_f_test_mux latest 610.4 ps instead of 649.5
     ...
     scan_trees: the top's registers 542.6 to 600.6 ps, 58.0 ps apart

  These figures are from before the stage legalized and routed its cells.

What failed
-----------

Shift-mode hold at FF misses by 3.9 ps on 4 endpoints, all from host-tree
registers of the read side (``u_readout/read_gray_q``) into the core-tree
synchronizers that take the read pointer. The shift repair stage brought the
host tree 86 ps earlier, which took that margin from these paths. The stage
repaired hold to its 10 ps margin before it routed its cells, and read
-3.9 ps after the reroute; the functional hold stage that follows does not
time shift mode. This miss is now listed in ``signoff/pending``.

The skew goal misses by 0.7 ps. The sign-off report gives the figure but not
the registers that set it, and the spread after the stage's reroute was not
measured apart from it.

The project's own checks
------------------------

Excerpts are in ``runs/top-11_own_checks.txt``. The routed picture in
``runs/ptd_top_routed.png`` is of this run.

- Scan flush of all five chains and the four-state reset: PASS.
- Rate switch: PASS, shortest phases at the rate mux output at full rate
  470.5 ps high and 470.7 ps low (SS, maximum delays).
- Flat timing: FAIL. Functional modes pass at both corners (setup +10.4 ps,
  hold +28.4 ps at SS and +8.4 ps at FF). Shift-mode hold now passes at SS
  (+13.2 ps, top-10: -7.0 ps) and misses by 8.6 ps at FF on 94 endpoints, the
  worst from the ``rx_sample`` ports to the partitions' input registers
  (top-10: -5.8 ps on 33). These paths start at input ports whose budgets
  count from the register nearest the mean ``scan_clk`` arrival, which the
  partitions' registers set in the flat netlist and the top's registers in
  sign-off.
- Clock insertion: FAIL. ``core_clk`` 363.3 to 457.7 ps over 10,863 sinks,
  skew 94.4 ps, 147.0 ps derated with the shared path credited, against
  100 ps; ``host_clk`` 208.9 to 271.0 ps, skew 62.1 ps, 95.5 ps derated,
  against 80 ps.
- Utilization 37.4% against 52%: FAIL, as before; channels 6.12 um; SLVT
  17.8% of the top's cells.

Next fixes
----------

- Repair shift-mode hold once more after the last reroute, or give the
  shift stage a hold margin that covers its reroute (about 15 ps here).
- Read the registers that set the skew figure on the routed top, and pull the
  late ones nearer their tree's root as the shift stage does with the
  ``rx_clk_f`` synchronizer.
- Functional ``core_clk`` at the top: the SRAM write clock pins come 35 ps
  before the top's registers and two ``u_pause_sync`` flops 34 ps after them
  (extracted wires of run top-11 after the functional repair stage, SS), which sets
  most of the per-sink skew of the project's own check.
