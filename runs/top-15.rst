Both levels rebuilt on a new machine, flat timing on the top's port references (top-15)
=======================================================================================

This run rebuilt both levels from a clean build folder on a replaced machine
with ``make`` at 8 threads: the partition with ``make route-sc views-sc``,
then the top with ``make route-top views-top``. The flow files equal those of
run top-12 (commit 4c3e85d; commit 9ab3074 took back the flow changes made
after it). The one input that changed is the top's constraints (commit
5bec520): the port budgets count from ``port_reference``, which the flow and
sign-off leave unset, so it returns ``at_mean_arrival`` as before. Every
stage ran again because its content stamp changed.

Both levels came out as before, and their figures in ``runs/signoff.csv`` are
unchanged. The partition has the same 49,848 cells,
setup +9.4 ps and the same mean clock arrival (179.1 ps at SS, 106.2 ps at FF)
as run sc-6. The top's stages logged the same figures as run top-12 (1,741 hold
buffers in the functional repair stage, the shift stage's registers 542.2 to
586.4 ps, 140 hold buffers), and sign-off read the same slacks.

Sign-off
--------

The first whole sign-off of the top (``signoff run signoff/ptd_top.toml -j 8
--record``) printed::

   FAIL  levels       0 of 1 items passed, 0 s
           fail ptd_sc: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL ptd_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

since no sign-off of the partition had run on this machine. Without that run
the top's power counts only its own cells (80.96 mW against 155.7 mW). The
partition's whole sign-off (``signoff run signoff/ptd_sc.toml -j 12
--record``) then printed::

   SIGNOFF PASS ptd_sc: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and the top's second whole sign-off (``-j 12 --record``)::

   SIGNOFF PASS ptd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===========  ===========
Figure                     top-12       top-15
=========================  ===========  ===========
Setup slack, worst (ps)    +12.9        +12.9
Hold slack, worst (ps)     +4.0         +4.0
Placed cells               13,849       13,849
Cell area (um2)            1,740.8      1,740.8
Power, workload (mW)       155.7        155.7
=========================  ===========  ===========

The project's own checks
------------------------

Excerpts are in ``runs/top-15_own_checks.txt``.

- Scan flush of all five chains, the four-state reset and the rate switch
  (470.7 ps high, 470.5 ps low at the rate mux output, SS): PASS.
- Clock insertion: PASS. ``core_clk`` over 10,863 sinks 383.9 to 420.6 ps
  from ``rx_clk_f`` (392.0 to 428.7 ps from ``rx_clk_h``), skew 36.7 ps,
  110.5 ps derated (114.2 ps at half rate) and 94.3 ps derated with the
  shared path above the rate mux credited, against 100 ps; ``host_clk``
  35.5 ps, 73.3 ps derated, against 80 ps. These are run top-12's figures.
  What changed is the figure held to the limit (commit fa6844b): the plan's
  Budgets section keeps 44 ps for 5% OCV on the 440 ps below the mux, so the
  limit now holds the derated skew less the early and late difference at the
  rate mux output, which every sink shares; the derated skew without that
  credit is still printed beside it.
- Flat timing: FAIL. The top's port budgets now count from the register that
  the top's own timing takes as reference: ``scripts/port_reference.tcl``
  loads the routed top with the partitions by their Liberty, reads each
  mode's constraints at each corner and writes the chosen register, and the
  flat session names it in ``port_reference``. The pins are the ones in
  sign-off's timing output for every mode at SS and FF (for example
  ``u_ring/out_data[1]`` for ``scan_clk`` at FF). Functional modes pass as
  before. Shift-mode hold passes at SS (+4.9 ps) and misses at FF by 9.5 ps
  on 124 endpoints (run top-12's reading, against a register that the flat
  mean picked inside a partition: 3.0 ps on 62), from the ``rx_sample``
  ports to the partitions' input registers.
- Utilization 37.7% against 52%: FAIL, as before; channels 6.12 um; SLVT
  17.2% of the top's cells.

The first flat timing run after the change read setup misses of 559.7 ps on
paths from ``ring_clk`` into the partitions: without ``at_mean_arrival`` the
constraints had propagated no clock, and the generated ``core_clk`` had no
period yet when the script set its ``ring_clk`` bound. The script now
propagates every clock after the constraints, updates timing before it reads
the period, and fails on a zero period. Both new inputs were seen to fail
once: a reference file that names a pin the netlist lacks, and one without
the mode's clock, which the constraints then measure on the flat mean.

Reading the shift-mode hold miss
--------------------------------

The worst path, ``rx_sample1[22]`` to ``u_sc1/in_q[22]`` in shift mode at FF,
was read in the flat report and in sign-off's ``hold.rpt`` for the same mode
and corner. Both count from the same reference register, whose clock arrives
at 310.3 ps, and both reach the partition's pin at about 341.6 ps. Sign-off then
takes the partition's fast Liberty view: the pin's clock at 266.4 ps and a
hold time of 63.3 ps give +4.0 ps. In the flat netlist the data takes 42.4 ps
more inside the partition, the register's clock comes 112.7 ps after the
pin, and its own hold time is 6.2 ps: the view's 63.3 ps stands for 76.5 ps
there, and the path misses by 9.5 ps. A scratch flat session after the run
set every derate to 1.0 and read +28.8 ps on the same path. Without derates
the partition's part would be 107.3 ps of clock less 44.6 ps of data plus
6.2 ps, 68.9 ps, so the derate inside the partition accounts for about 7.6 ps
of the 13.2 ps, and the view stands about 5.6 ps short even of the figure
without derate; the pin slew (39.0 ps in the top) is a likely part of that,
which was not measured. The top's repair stages time the partitions by
the same views, so they do not see these paths.

Next fixes
----------

- Shift-mode hold at the ``rx_sample`` ports at FF: repair it on the flat
  netlist, or give the shift stage a hold margin of at least 15 ps on the
  paths into the partitions' data pins, and find how the fast view is
  written short of the flat figure.
