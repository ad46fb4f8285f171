Shift trees balanced on both corners (top-20)
=============================================

This run took the top of run top-19 from its routed stage 5_2 through the
repair stages, finish, views and GDS with commit 15db095, the flow that
``main`` builds. Against run top-19 the shift repair stage balances the
scan trees on the mean of their SS and FF arrivals (a delay step of 17 ps),
and holds ``m_axis_tready`` to the small hold margin of 5 ps as well as the
``rx_sample`` ports. The first repair stage (5_3) ran again, because a
comment in its script changed, and gave the same figures.

Stage figures
-------------

- 5_4: the top's registers spanned 62.0 ps on the mean of both corners after
  the stage's moves and delays, and 88.0 ps at SS (top-19: 101.5 ps at SS).
  Hold repair added 128 buffers at 20 ps, with the 362 port nets held out,
  and 286 at 5 ps on those nets.
- 5_5: setup -21.2 ps on arrival, -21.1 ps after; finish: setup -24.6 ps,
  hold +12.0 ps.

Sign-off
--------

The top's folder was copied into the main build folder, where the
partition's own sign-off had run, and ``signoff run signoff/ptd_top.toml -j
12 --record`` printed::

   FAIL  slack        74 of 75 items passed, 37 s
           fail setup/full/SS: -0.020296 ns (at least 0), rx_sample3[15] to u_sc3/rx_sample[15]; 88 of 4271 endpoints miss, by 1.024 ns in all
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail clock_skew_ns: 0.087527 (at most 0.08)
   SIGNOFF FAIL ptd_top (not signed off): 27 passed; failed: slack, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every other item passed, DRC and LVS included. The figures went to
``runs/signoff.csv``.

=========================  ===========  ===========  ===========
Figure                     top-15       top-19       top-20
=========================  ===========  ===========  ===========
Setup slack, worst (ps)    +12.9        -32.9        -20.3
Worst setup path           rx_sample    m_axis_tready rx_sample
Hold slack, worst (ps)     +4.0         +3.5         +11.6
Clock skew, goal 80 (ps)   55.0         106.8        87.5
Cell area (um2)            1,740.8      1,795.1      1,807.4
Power, workload (mW)       155.7        not judged   156.2
=========================  ===========  ===========  ===========

Run top-15's figures rest on the partition's views before commit 7187f80,
whose hold values lacked the on-chip variation inside the partition.

Flat timing (``scripts/flat_timing.sh --level ptd_top``) agrees on setup
(-19.3 ps on the same 88 endpoints). Shift-mode hold at the ``rx_sample``
ports now passes there too; it had missed by 9.5 ps in run top-15. Flat
timing still fails shift-mode hold inside the partitions, by 10.5 ps at SS
and 5.7 ps at FF, from ``u_regs/acc_ack`` (``ring_clk``) to
``u_ack_sync/stage_q[0][0]`` (``core_clk``). Sign-off does not see these
paths, because the partition's views are written from the full-rate
constraints, in which this crossing has no hold check.

The other own checks on this layout (``runs/top-20_own_checks.txt``): the
scan flush, the four-state check and the rate switch pass (470.7 ps and
470.5 ps at full rate). The per-sink ``core_clk`` skew fails, 113.6 ps
derated with the shared path credited against 100 ps (94.3 ps in run top-15):
48 ``u_align0`` lane 0 registers come at 465 to 470 ps, about 25 ps after the
top's other registers, behind the long-wire buffer ``wire2418``. The
utilization is 38.3%.

Diagnosis
---------

The three runs top-17, top-19 and top-20 show one cause. In shift mode the
host_clk tree's 1,027 registers set the mean arrival from which every port
budget counts, and that tree reaches the core tree at one corner only,
because its scan path is a chain of delay buffers while the core tree's runs
through long wires. Met at SS, the ``rx_sample`` ports need hold delay at FF;
met at FF, ``m_axis_tready`` needs it at SS; met between, both need some,
and the ``rx_sample`` ports cannot afford theirs. Hold buffers on these
paths cost their full-rate setup, which the shift stage does not time.

Next fixes
----------

- Give every test mux's scan input the same share of wire as the core
  mux's: feed the other muxes from the end of the core mux's scan wire, or
  delay them with routed wire rather than buffers, so that the trees meet at
  both corners.
- Match the partitions' ``ring_clk`` and ``core_clk`` pins for the scan clock
  at FF as well as SS, and check the partition's shift-mode paths at the top
  by flat timing until a shift-mode view exists.
