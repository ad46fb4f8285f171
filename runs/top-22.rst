Scan chains keep their heads, early registers delayed (top-22)
==============================================================

This run took the top of run top-21 from its first repair stage (5_3) through
the shift repair stage, the functional hold stage, finish, views and GDS. The
shift repair stage kept the farthest buffer of every scan chain, and put the
registers of the other trees that came more than 25 ps before the core tree's
mean behind delay buffers of their own. A first attempt put 3 to 4 buffers on
every top ``ring_clk`` register as well, because the stage read their arrivals
from before the ring leaves' delay buffers. It was stopped in stage 5_4, and
the stage now times the design again before that step.

Stage figures
-------------

Stage 5_4 left each partition's ring pin within 7.8 ps of its core pin at SS,
and the host tree 1.0 ps (SS) and 0.8 ps (FF) before the core tree's mean. It
delayed three registers of the receive clock tree::

   scan_trees: u_clock/rate_pause[1]$_SDFFE_PP0N_/CLK of u_rx_f_test_mux at 510.4 ps against 538.0, 2 buffers
   scan_trees: u_clock/rate_pause[3]$_SDFFE_PP0N_/CLK of u_rx_f_test_mux at 510.4 ps against 538.0, 2 buffers
   scan_trees: u_clock/u_half_enabled_sync/stage_q[0][0]$_SDFF_PN0_/CLK of u_rx_f_test_mux at 510.4 ps against 538.0, 2 buffers

Its estimate put the top's registers 73.9 ps apart at SS and 37.3 ps at FF.

Sign-off
--------

``signoff run signoff/ptd_top.toml -j 10 --record`` printed::

   FAIL  slack        74 of 76 items passed, 64 s
           fail hold/shift/FF: -0.009268 ns (at least 0), rx_sample1[14] to u_sc1/rx_sample[14]; 107 of 4263 endpoints miss, by 0.4269 ns in all
           fail pending/setup/full/SS: nothing fails under the pending row ptd_top:slack:setup/full/SS: remove the row
   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/clock_skew_ns: nothing fails under the pending row ptd_top:goals:clock_skew_ns: remove the row

=========================  ===========  ===========  ===========
Figure                     top-20       top-21       top-22
=========================  ===========  ===========  ===========
Setup slack, worst (ps)    -20.3        +25.2        +30.3
Hold slack, worst (ps)     +11.6        -16.6        -9.3
Clock skew, goal 80 (ps)   87.5         115.4        63.9
Cell area (um2)            1,807.4      1,792.8      1,790.3
Power, workload (mW)       156.2        156.1        156.2
=========================  ===========  ===========  ===========

Every other item passed, DRC and LVS included. The worst setup path is the
``rx_sample1`` port into ``u_sc1`` at full rate, so those ports have 30.3 ps
of setup to spare at SS where shift mode asks for 9.3 ps more hold delay at
FF.

Flat timing (``scripts/flat_timing.sh --level ptd_top``) agrees: shift-mode
hold misses by 10.5 ps at FF on 111 endpoints, the worst from ``rx_sample1[14]``
into ``u_sc1``. Shift-mode hold inside the partitions, which missed by
10.5 ps in run top-20 (``acc_ack`` to ``u_ack_sync``), now passes there. The
per-sink skew check fails on ``core_clk`` (112.8 ps credited against 100 ps,
top-20: 113.6 ps) and now on ``host_clk`` by 0.5 ps (80.5 ps against 80 ps,
top-20: 78.6 ps).

Diagnosis
---------

The shift repair stage repairs hold on the ``rx_sample`` paths to a margin of
5 ps and then routes every signal net again, and so does the functional hold
stage after it. After those two reroutes the flow's own timing read -9.1 ps
on these paths, and sign-off -9.3 ps.

Next fix
--------

A last stage on the routed top repairs shift-mode hold on the ``rx_sample``
paths only, to the flow's own zero, and routes again (run top-23).
