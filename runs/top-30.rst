Top rebuilt on the partition with hold margin between its trees (top-30)
========================================================================

This run rebuilt the top from synthesis on the views of run sc-7, whose paths
between its ``core_clk`` and ``ring_clk`` trees carry a hold margin of their
own, with the flow of run top-29 (column tree, partition trunk delayed first,
last swap stage). The synthesized netlist was byte-identical to run top-29's;
the placement and everything after it differ, since the partition's views
differ by fractions of a ps at its ports.

The swap stage
--------------

On this run's routed wires the sample ports came out shorter than in run
top-28 (down to -13.7 ps at ``rx_sample1[14]`` before the stage). From
``build/ptd_top/logs/5_8_swap_vt.log`` and ``build/ptd_top/reports/swap_vt.txt``:
49 endpoints stood under 3 ps of setup at SS; the stage chose 53 swaps, all of
RVT hold buffers to their SLVT twins, and left no endpoint under the margin.
The hold check in shift mode at FF took two back::

   # reverted: hold6385 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL u_sc0/rx_sample[31] 0.7 12.6, hold 4.1 ps with BUFx2_ASAP7_75t_SL (ptd_top_shift.sdc)
   # reverted: hold4264 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL u_sc0/rx_sample[32] 2.1 13.9, hold 3.8 ps with BUFx2_ASAP7_75t_SL (ptd_top_shift.sdc)

so ``rx_sample0[31]`` and ``rx_sample0[32]`` keep +0.7 and +2.1 ps of setup in
the stage's own timing, and 51 swaps stand.

Sign-off
--------

``signoff run signoff/ptd_top.toml -j 8 --record``, with run sc-7's sign-off
beside it, printed::

   PASS  slack        75 of 75 items passed, 83 s
   PASS  lvs          7 of 7 items passed, 426 s
   SIGNOFF PASS ptd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===========  ===========  ===========
Figure                     top-26       top-29       top-30
=========================  ===========  ===========  ===========
Setup slack, worst (ps)    +4.7         +6.1         +0.7
Hold slack, worst (ps)     +1.5         +2.6         +1.5
Clock skew, goal 80 (ps)   61.9         72.0         79.1
Cell area (um2)            1,802.4      1,739.4      1,739.9
Power, workload (mW)       156.2        155.7        155.7
IR drop (%)                1.35         1.35         1.35
=========================  ===========  ===========  ===========

The worst setup path is ``rx_sample0[31]`` at full rate, SS, one of the two
ports whose swap went back; the worst hold path ends at
``u_ring/out_data[16]`` at FF in every mode.

The project's own checks
------------------------

Run on this top with the project's check scripts of commit eee54fc
(``runs/top-30_own_checks.txt``):

- flat timing passes in every mode and at both corners: the least figures are
  full-rate setup at SS 0.0 ps (``rx_sample0[31]``) and shift-mode hold at FF
  +0.5 ps (``rx_sample1[8]``). No path inside a partition misses;
- per-sink clock insertion fails on ``core_clk`` by 1.6 ps: 433.8 to 472.4 ps
  from ``rx_clk_f``, 101.6 ps credited against 100 ps. The partitions' sinks
  span 433.8 to 455.1 ps and the top's 579 sinks 447.7 to 472.4 ps, so the
  top's register tree as a whole comes late, not a few sinks: the latest 30
  sinks are ``u_align1`` to ``u_align3`` registers at 471.2 to 472.4 ps.
  ``host_clk`` passes at 62.1 ps against 80 ps;
- scan flush, four-state check and the rate-switch netlist simulation pass
  (shortest ``core_clk`` phase at the rate mux output 470.5 ps at full rate);
  utilization 37.7% against 52%, SLVT share 17.3%.

The trim stage, which times both corners in one session, put the top's
``core_clk`` registers' mean 4.1 ps after the partitions' mean
(``trim: core_clk target 428.8 ps, top registers' mean 432.9 ps``), and on
the finished database the flow's own measure still puts them 2.7 ps after,
with the slow corner alone (441.8 against 439.1 ps) as with both corners
loaded (431.0 against 428.3 ps), so corner mixing does not move it. That
measure takes each sink's arrival as the mean of its early and late derated
arrivals. In those terms the clock check's own listing
(``build/timing/clocks_ptd_top/full_slow_core_clk_sinks.tsv``) agrees on the
top's 571 register pins, 441.8 ps, but puts the partitions' registers at
422.8 to 426.5 ps on the mean (``u_sc0`` 424.4 ps), where the flow takes the
pins' arrival (260.8 ps for ``u_sc0``) plus the partition's own mean from its
routed run (178.7 ps, ``build/ptd_sc/reports/clock_arrival.txt``), 439.5 ps.
So the flow aims the top's tree at partition registers that flat timing puts
about 15 ps earlier, in both runs: run top-29's readings were 3.5 ps and
15.0 ps. The partition's own mean carries its clock port's driving cell: the
partition's constraints drive ``core_clk`` by a ``BUFx4_ASAP7_75t_R`` unless
``CLOCK_PORT_DRIVERS=0``, which the view stages set and the finish stage that
writes ``clock_arrival.txt`` does not. Timed on run sc-7's routed database at
SS with the full-rate constraints, the mean is 178.7 ps with that driver and
164.5 ps without it at the 40 ps transition that the views assume, which is
what flat timing reads inside the partitions (424.4 less 260.8 ps for
``u_sc0``, 163.6 ps). At the top the pin's arrival already holds the top's own
driver, so the flow counts about 14 ps twice. These readings come from
scratch timing sessions on the finished databases with their extracted
parasitics, not kept in the repository. Writing ``clock_arrival.txt`` without
the driver changes the input of the top's balance, repair and trim stages, so
the top must be run again from its balance stage; that was not done in this
run. A trial outside the flow points the same way: in a copy of this run's
build, with the partition's ``core_clk`` mean in ``clock_arrival.txt`` set by
hand to 164.5 ps and the top's stages run again from the trim stage only, the
trim stage brought the top's registers' mean from 432.9 to 428.2 ps
(target 414.6 ps), the per-sink skew check passed at 94.5 ps credited, and
``signoff run --only slack`` passed with setup +3.3 ps and hold +2.0 ps. The
rest of sign-off and the other own checks were not run on that trial, and it
is not what the flow builds.

Decision
--------

Kept, and built by ``make``, with run sc-7: every timing analysis passes, the
hierarchical sign-off and flat timing through both netlists alike, which run
top-29 did not (flat shift-mode hold -3.1 ps inside ``u_sc0``). The price is
thinner sign-off margins than run top-29's (setup +0.7 ps against +6.1 ps,
clock skew goal 79.1 ps against 72.0 ps) and the per-sink skew of ``core_clk``,
open again at 101.6 ps credited against 100 ps (99.3 ps in run top-29,
106.7 ps in run top-26).
