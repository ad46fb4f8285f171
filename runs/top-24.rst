Sample port hold repaired to a 2 ps margin (top-24)
===================================================

This run took the top of run top-22 from its functional hold stage (5_5)
through the last repair stage (5_6), finish, views and GDS, as run top-23 did,
with the stage's hold margin raised from 0 to 2 ps.

Stage figures
-------------

::

   eco: before
   worst slack min -9.1
   [INFO RSZ-0046] Found 129 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 129 hold buffers.
   eco: after
   worst slack min 0.3

Sign-off
--------

The first sign-off run on this layout failed only on the pending row for the
hold miss of run top-23, which no longer failed, and was stopped there. With
the row removed, ``signoff run signoff/ptd_top.toml -j 14 --record`` printed::

   PASS  slack        75 of 75 items passed, 43 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS ptd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===========  ===========  ===========
Figure                     top-22       top-23       top-24
=========================  ===========  ===========  ===========
Setup slack, worst (ps)    +30.3        +9.5         +0.6
Hold slack, worst (ps)     -9.3         -0.8         +1.8
Clock skew, goal 80 (ps)   63.9         63.9         63.8
Cell area (um2)            1,790.3      1,798.0      1,799.7
Power, workload (mW)       156.2        156.2        156.2
=========================  ===========  ===========  ===========

The worst setup path is ``rx_sample1[25]`` into ``u_sc1`` at full rate and SS,
and the worst hold path ``rx_sample1[20]`` into ``u_sc1`` in shift mode at FF,
so these ports have no margin left in either direction.

The project's own checks on this layout (``runs/top-24_own_checks.txt``): the
scan flush, the four-state check and the rate switch (470.6 ps in both phases)
pass. Flat timing passes every check but one: shift-mode hold at FF misses by
4.3 ps on one endpoint that is not a crossing between the levels, and it was
not traced in this run. The ``rx_sample`` crossings pass there by 0.4 ps, and
full-rate setup by 2.5 ps. The per-sink skew fails on ``core_clk`` (112.8 ps
credited against 100 ps) and on ``host_clk`` (81.0 ps against 80 ps). The
utilization is 38.2%.

What is left
------------

The 2 ps margin leaves the ``rx_sample`` ports with under 2 ps of slack each
way, where the flow's own timing and sign-off differed by up to 0.2 ps and each
reroute moved these paths by about 1 ps. A change anywhere near the west
channel can break either check again. The ports' shift-mode hold requirement
comes from the tester budget that counts from the top's mean register arrival,
in which the 1,027 ``host_clk`` registers weigh most.
