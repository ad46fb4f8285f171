Shift-mode hold at the sample ports repaired last (top-23)
==========================================================

This run took the top of run top-22 from its functional hold stage (5_5)
through a new last repair stage (5_6), finish, views and GDS. Stage 5_6 loads
the shift-mode constraints, repairs hold to the flow's own zero with the
``rx_sample`` nets held out, then on those nets as well, and routes every
signal net again.

Stage figures
-------------

The stage found the same miss that sign-off had read on run top-22::

   eco: before
   worst slack min -9.1
   [INFO RSZ-0046] Found 106 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 106 hold buffers.
   eco: after
   worst slack min -0.6

Sign-off
--------

``signoff run signoff/ptd_top.toml -j 14 --record`` printed::

   FAIL  slack        74 of 76 items passed, 53 s
           fail hold/shift/FF: -0.000846 ns (at least 0), rx_sample0[13] to u_sc0/rx_sample[13]; 9 of 4263 endpoints miss, by 0.002049 ns in all
           fail pending/setup/full/SS: nothing fails under the pending row ptd_top:slack:setup/full/SS: remove the row
   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/clock_skew_ns: nothing fails under the pending row ptd_top:goals:clock_skew_ns: remove the row

=========================  ===========  ===========
Figure                     top-22       top-23
=========================  ===========  ===========
Setup slack, worst (ps)    +30.3        +9.5
Hold slack, worst (ps)     -9.3         -0.8
Clock skew, goal 80 (ps)   63.9         63.9
Cell area (um2)            1,790.3      1,798.0
Power, workload (mW)       156.2        156.2
=========================  ===========  ===========

Every other item passed, DRC and LVS included. The two pending rows that no
longer fail are taken out.

The project's own checks on this layout (``runs/top-23_own_checks.txt``): the
scan flush, the four-state check and the rate switch (470.6 ps in both phases)
pass. Flat timing misses shift-mode hold
at FF by 4.5 ps on 24 endpoints, the worst from ``rx_sample0[13]`` into
``u_sc0``, and passes everything else, including full-rate setup (+9.1 ps).
The per-sink skew fails on ``core_clk`` (112.7 ps credited against 100 ps) and
on ``host_clk`` (81.3 ps against 80 ps). The utilization is 38.2%.

Diagnosis
---------

The repair reached the flow's own zero, and its rerouting left 0.6 ps of the
miss in the flow's timing and 0.8 ps in sign-off's. The 106 hold buffers bought
8.5 ps of hold at FF and cost the full-rate setup of the same ports 20.8 ps
at SS. Flat timing reads the miss 3.7 ps larger than
sign-off, which reads the partitions through their timing views.

Next fix
--------

Repair to a margin of 2 ps in stage 5_6, which leaves about 5 ps of full-rate
setup at these ports (run top-24).
