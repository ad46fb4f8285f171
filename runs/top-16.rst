Top balanced to the partition's arrival under the trunk, no leaf pulls (top-16)
==============================================================================

This run took the top from its synthesis to GDS with the flow of commit
3f3e975 and the constraints of commit 5bec520 (whose ``port_reference`` the
flow leaves unset), beside run top-15 and on the same partition. Its flow
combines the changes after run top-12 that had not been run together:

- the top balances to the partition's mean clock arrival measured one corner
  a session with its clock ports driven by the trunk's ``BUFx12f`` (162.7 ps
  at SS instead of 179.1 ps), and a leaf delay buffer counts 27 ps (as in run
  top-13);
- the trunk is delayed to the top registers' mean, as in run top-13;
- the shift stage pulls no whole leaves and hangs a late register nearer the
  root only onto a net that clocks fewer than ten registers;
- the last functional hold stage repairs setup first.

``git checkout 3f3e975`` gives the flow; commit 9ab3074 took it back from
``main``, which builds run top-12's flow.

Stage figures
-------------

From the stages' logs (the flow's own timing with both corners loaded, not
sign-off's):

- 4_2: the top's registers 34.3 ps before the partitions' on placement
  estimates, one delay buffer, then 0.8 ps after (as in run top-13).
- 5_3: 1,557 hold buffers (top-15: 1,741), 133 ``ring_clk`` and 2
  ``host_clk`` leaf delay buffers; setup +43.6 ps, hold +12.0 ps (the figures
  of run top-13's stage).
- 5_4: the partitions' scan clock pins at 387.4 to 388.9 ps at SS; the top's
  registers 445.4 to 655.8 ps before the stage's moves and 530.6 to 587.7 ps
  after them, 57.1 ps apart (top-15: 44.2 ps); 373 hold buffers; shift-mode hold
  +9.3 ps after the reroute. Nine ``u_align0/lane0_first_q``
  registers went onto one net, ``net2394`` (538.2 ps each instead of about
  580 ps), as the cap of fewer than ten registers a net allows.
- 5_5: setup -2.0 ps on arrival, repaired by resizing 416 cells; one hold
  buffer; setup +28.0 ps, hold +10.1 ps. Finish: setup +33.8 ps, hold
  +10.1 ps.

Sign-off
--------

``signoff run signoff/ptd_top.toml -j 4 --record`` (its figures went to a
separate checkout, not to ``runs/signoff.csv``) printed::

   FAIL  clocks       36 of 39 items passed, 567 s
           fail slew/full/TT: 64.728 ps (at most 60), u_align0/lane0_first_q[10]$_DFFE_PP_/CLK; 9 of 1741 pins over
           fail slew/half/TT: 64.728 ps (at most 60), u_align0/lane0_first_q[10]$_DFFE_PP_/CLK; 9 of 1741 pins over
           fail slew/shift/TT: 64.728 ps (at most 60), u_align0/lane0_first_q[10]$_DFFE_PP_/CLK; 9 of 1741 pins over
   FAIL  levels       0 of 1 items passed, 0 s
           fail ptd_sc: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL ptd_top (not signed off): 27 passed; failed: clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

The levels item failed for the reason given in ``runs/top-15.rst`` (no
partition sign-off on this machine yet when it ran). Sign-off read setup
+28.0 ps and hold +10.1 ps, cell area 1,727.7 um2. The project's own checks
were not run on this layout.

Diagnosis
---------

The slew miss is the same kind as run top-13's: nine pins over 60 ps at TT,
and the shift stage's log names nine ``u_align0/lane0_first_q`` registers
hung one by one onto ``net2394``; the worst pin is one of them. Whether the
nine over-limit pins are exactly these was not read. A cap on the number of
registers a net takes does not bound the slew that the added pins and wire
give a long-wire buffer's net.

Next fixes
----------

- Judge each register move of the shift stage by the target net's slew after
  the move (its driver, pins and wire span), not by its register count, or
  hang late registers only onto the tree's own leaf buffers.
