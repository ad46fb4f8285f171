Top with late registers pulled and SRAM clock pins delayed (top-12)
===================================================================

This run rebuilt the top's three repair stages on the routed database of run
top-11 with the flow of commit 4c3e85d, and then its finish, views and GDS.
The stages before them (clock tree to detailed routing) were kept from run
top-11: their only changed input, ``flow/scripts/clock_leaves.tcl``, lost the
two procedures that moved to ``flow/scripts/leaf_delays.tcl``, which those
stages do not call, and their content stamps were rewritten without running
them again. A build from a clean checkout runs them. The partition is that of
run sc-6, unchanged.

The whole sign-off (``signoff run signoff/ptd_top.toml -j 8 --record``) ran
twice on the same layout. The first run failed only the two rows of
``signoff/pending`` that the run had closed (``nothing fails under the pending
row ... remove the row`` for ``hold/shift/FF`` and ``clock_skew_ns``). The rows
were removed and the second run printed::

   SIGNOFF PASS ptd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures were written to ``runs/signoff.csv``.

=========================  ===========  ===========
Figure                     top-11       top-12
=========================  ===========  ===========
Setup slack, worst (ps)    +35.7        +12.9
Hold slack, worst (ps)     -3.9         +4.0
Clock skew, goal 80 (ps)   80.7         55.0
Placed cells               13,433       13,849
Cell area (um2)            1,710.5      1,740.8
Power, workload (mW)       155.7        155.7
IR drop (limit 2.0%)       1.35%        1.35%
DRC, sign-off deck         0            0
=========================  ===========  ===========

The clock skew is the widest spread of the top's register clock arrivals that
sign-off timed, read from its timing output (``sink`` rows) for each mode and
corner: ``scan_clk`` in shift mode at FF, 311.8 to 366.9 ps (42.9 ps at SS).
The worst setup and hold paths both start at the ``rx_sample`` ports and end
at the partitions' input registers: setup at ``rx_sample1[9]`` in full mode at
SS, hold at ``rx_sample1[22]`` in shift mode at FF.

What changed and what it gained
-------------------------------

Run top-11 missed shift-mode hold at FF by 3.9 ps and the skew goal by 0.7 ps.
Its sign-off timing output named the registers that set the skew: the two
flops of the ``rx_clk_f`` reset synchronizer, the last two ``u_pause_sync``
flops, the falling-edge flops ``sel_half`` and ``enable_full`` and one
``m_axis_tdata`` flop, at 596.7 to 632.9 ps at SS, while the other registers
came at 552.1 to 591.2 ps. The flow had timed every register at the scan
clock's rise, and the falling-edge flops act on its fall, which came 41 to
51 ps later.

- Shift repair stage: each register is timed at the edge it acts on, and
  registers more than a step (20 ps) after their tree's mean are hung one
  buffer nearer the root, each move judged by that register, up to three
  passes. Nine moves were kept, and four buffers left without loads were
  removed. From the stage's log (before its new cells were
  legalized and routed)::

     scan_trees: the top's registers 475.6 to 681.4 ps, 205.8 ps apart
     ...
     scan_trees: the top's registers 542.2 to 586.4 ps, 44.2 ps apart

- Shift repair stage hold margin 20 ps instead of 10: the stage added 140
  hold buffers and read +4.8 ps after its reroute; sign-off reads +4.0 ps.
- Functional repair stage: the SRAMs' clock pins are delayed like register
  leaves (four write clock pins, six buffers) and the early ``host_clk``
  leaves against the top's ``host_clk`` registers (the first SRAM pair's read
  clock pins, two buffers). Hold repair then found 1,642 endpoints under its
  20 ps margin and added 1,741 buffers, more than the tenth of the cells that
  the stage allowed before, so it now allows a fifth.

The worst setup fell from +35.7 to +12.9 ps, at the ``rx_sample`` input
ports: the functional stage left +24.5 ps on its own timing, and the shift
stage took the rest from functional paths (its own timing before the last
stage read +12.9 ps).

The project's own checks
------------------------

Excerpts are in ``runs/top-12_own_checks.txt``. The routed picture in
``runs/ptd_top_routed.png`` is of this run.

- Scan flush of all five chains and the four-state reset: PASS.
- Rate switch: PASS, shortest phases at the rate mux output at full rate
  470.7 ps high and 470.5 ps low (SS, maximum delays).
- Flat timing: FAIL. Functional modes pass at both corners (setup +10.4 ps,
  hold +28.4 ps at SS and +8.4 ps at FF). Shift-mode hold passes at SS
  (+4.9 ps) and misses by 3.0 ps at FF on 62 endpoints (top-11: 8.6 ps on
  94), from the ``rx_sample`` ports to the partitions' input registers, whose
  budgets count from a reference register that the flat netlist chooses among
  the partitions' registers and sign-off among the top's.
- Clock insertion: ``core_clk`` FAIL, 383.9 to 420.6 ps over 10,863 sinks,
  skew 36.7 ps (top-11: 94.4), 110.5 ps derated against 100 ps (94.3 ps with
  the shared path credited). ``host_clk`` now passes: 226.3 to 261.8 ps,
  35.5 ps, 73.3 ps derated against 80 ps.
- Utilization 37.7% against 52%: FAIL, as before; channels 6.12 um; SLVT
  17.2% of the top's cells.

Reading the core_clk skew after the run
---------------------------------------

Sessions run on this run's databases after its sign-off, to find where the
110.5 ps comes from (none of them changed a database):

- Flat ``sta`` of the final netlists and parasitics, full mode, SS, with
  and then without the derate, reporting the clock paths of the earliest
  sink (``u_sc2/u_lms/single_multiplier.product_c[19]``) and the latest
  (``u_align2/lane1_second_q[17]``).
- ``openroad`` sessions that measure the mean arrival the way the
  functional repair stage does (extracted wires, both corners loaded,
  the partition pins plus the partition's figure), on the databases of
  stages 5_2 to 5_5, and on the final database with one corner and with
  both.
- ``openroad`` sessions on the partition's final database (run sc-6) that
  measure its mean ``core_clk`` arrival at SS with three drivers on its clock
  ports.

What they show:

- The derated skew is not derate and spread alone. Without any derate, the
  earliest sink's early arrival is 348.5 ps and its late arrival 384.1 ps:
  the same leaf's early and late paths differ by 35.6 ps at one corner. The
  cells' Liberty input capacitances are given as ranges (``BUFx12f``'s input,
  1.72 to 2.26 fF), which is the likely cause. With the derate the gap is
  73.3 ps at the top's registers and 73.6 ps at the partitions'; the
  partitions' registers alone span 91.1 ps derated (331.1 to 422.2 ps), the
  top's 93.2 ps (348.4 to 441.6 ps). The earlier note that the derate
  alone takes about 75 ps was wrong: the derate takes about 40 ps and the
  early and late delays of the cells about 35 ps.
- The top's registers come 19.2 ps after the partitions' (derated
  midpoints 393.3 and 374.1 ps), while the functional repair stage read them
  4.1 ps apart on every database from 5_3 to 5_5. The stage adds the
  partition's own mean arrival, 179.1 ps at SS, to the arrival at its pins,
  but in the flat top the partitions' registers come 164.8 ps after their
  pins. The partition's figure is measured under its own constraints, which
  drive its clock ports with a ``BUFx4`` cell: with no driver it reads
  155.7 ps, and with the top trunk's ``BUFx12f`` 162.7 ps. So the top was
  balanced about 15 ps late against the partitions.
- Loading both corners in one session moves every slow-corner arrival on the
  top by 11 ps (partition pins 198.4 against 209.3 ps), equally at the top's
  registers and at the partition pins, so it does not move the balance.
- The leaf delays of the functional repair stage count 20 ps a buffer; the
  ``BUFx4`` that drives a leaf of ten registers takes 27 ps (28.5 ps derated
  at ``clkdelay_leaf_33``), so that ``clkbuf_leaf_46_core_clk``, 31 ps early,
  got two buffers and came 37 ps after the partitions' mean.

Next fixes
----------

- ``core_clk`` per-sink skew: balance the top against the partition's arrival
  measured one corner a session with its clock ports driven by the trunk's
  ``BUFx12f`` (162.7 ps instead of 179.1 ps); this reruns the top from its
  balance stage. Count a leaf delay buffer as the 27 ps it takes. With the
  two groups' midpoints together, the derated skew would be about 93 ps, set
  by the top's own registers (93.2 ps), so the top's late leaves (416 to
  421 ps, 100 sinks) need pulling as well.
- Setup at the ``rx_sample`` ports (+12.9 ps): give the shift stage's hold
  buffers on the west ports the functional setup they cost, or repair
  functional setup once more after it.
