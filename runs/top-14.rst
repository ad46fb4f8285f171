Top trunk delayed to the late top leaves (top-14)
================================================

This run rebuilt the top from its functional repair stage (5_3) to GDS with
the flow of commit 93e6a40, on the partition of run sc-6, unchanged. Stages
4_2 to 5_2 were those of run top-13, which this flow reproduces (their
stamps did not change). Its flow's own timing at the end read a functional
setup miss of 76.1 ps, so sign-off and the project's own checks were not
run on it, and commit 4134f82 took back the change that caused it.
``git checkout 93e6a40`` gives this run's flow.

What the flow changed
---------------------

Against run top-13 (``runs/top-13.rst``):

- Stage 5_3 delays the partitions' trunk to the arrival below which nine
  tenths of the top's ``core_clk`` registers fall (394.6 ps on 5_2's
  extracted wires) instead of the top registers' mean (374.3 ps), so that
  the late top leaves set the balance and the early top leaves get delay
  buffers up to it.
- The shift stage (5_4) pulls no whole leaves, and hangs a late register
  nearer the root only onto a net that clocks fewer than ten registers.
- The functional hold stage (5_5) repairs no setup, as in run top-12.

Stage figures
-------------

From the stages' logs (the flow's own timing with both corners loaded, not
sign-off's):

- 5_3: the top's registers 374.3 ps (nine-tenths point 394.6 ps) against
  the partitions' 367.0 ps; one ``BUFx4`` on the trunk to the partitions
  (``clkdelay_trunk_0``), 43 ``core_clk`` leaf delay buffers, 133
  ``ring_clk``, 2 ``host_clk``; 1,832 hold buffers; setup +47.0 ps, hold
  +11.8 ps after the reroute.
- 5_4: the partitions' scan clock pins at 412.8 to 414.2 ps at SS (a
  scratch session of the same stage on run top-13's 5_3 database read 387.4
  to 388.9 ps); the top's
  shift-mode registers 547.8 to 600.1 ps after the stage's delays and five
  register moves. Shift-mode hold read -50.4 ps on 249 endpoints before
  repair; 767 hold buffers; shift hold -3.4 ps after the reroute.
- 5_5: functional setup -82.2 ps on arrival, -81.2 ps after the stage,
  hold +12.9 ps. Finish: setup -76.1 ps (TNS -7,634.6 ps), hold +12.9 ps.

A session on the finished top alone (the partitions by their slow views,
``final.spef``, full mode, SS) read setup -81.6 ps (TNS -8,362.8 ps); the
five worst paths all run from ``rx_sample`` input ports into the
partitions (``rx_sample0[31]`` into ``u_sc0`` the worst), each through
seven ``BUFx2`` hold buffers (``hold3983``, ``hold4190`` and five more
from the later stages), 210 ps in all. The same session in shift mode read
hold +13.7 ps at SS.

Utilization (``scripts/utilization.py`` on this run's routed top): 38.1%
against 52%, 14,468 cells, 1,780.3 um2, SLVT 16.0% of the top's cells.

Diagnosis
---------

- The trunk buffer delays the partitions' clock pins in both modes, because
  the trunk lies below the test mux. In shift mode the ``rx_sample`` port
  budgets count from a top register near the top's mean ``scan_clk``
  arrival, so the later partition registers needed hold buffers on every
  ``rx_sample`` path, which functional setup on the same paths could not
  afford.
- Whether the balance itself narrowed the per-sink ``core_clk`` spread was
  not measured, since the run was not taken to the own checks.

Next fixes
----------

- Delay the trunk to the top registers' mean again (commit 4134f82), and let
  the functional hold stage repair setup first (commit 3f3e975), as run
  top-13's stage needed (-5.7 ps, mended by resizing).
- Keep the shift stage's cap of ten registers a net.
