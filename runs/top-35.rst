Top on the partition of run sc-10, in progress (top-35)
=======================================================

This run built the top from synthesis to GDS and views on the views of run
sc-10, at the RTL of commit f4a35fe (flow's final report: setup +45.5 ps, hold
+13.8 ps). Its sign-off run and the rate-switch netlist simulation were still
running when this record was written. Sign-off had failed ``crossings``,
because synthesis merged ``u_clock.sel_half`` into ``u_clock.enable_half``
and the crossing list named the merged register, and had passed every other
check it had finished. The scan flush, the four-state reset and the flat
timing passed (least setup +11.0 ps, least hold +7.5 ps). The least slack
between the receive clocks at SS is 126.5 ps from ``rx_clk_h`` to ``rx_clk_f``
(setup) and 283.0 ps from ``rx_clk_f`` to ``rx_clk_h`` (setup). The flow's
reports read::

   2_2_floorplan   die 193.266 x 274.320 um, 53016.7 um2 (height to width 1.42),
                   channels 2.664 um
   3_4_detail_place   worst slack max 60.4
   4_2_balance        worst slack max 28.2
   5_1_global_route   worst slack max 36.1, worst slack min 4.7 (10.0 after repair)
   5_3_eco            worst slack max 61.3 (before repair), worst slack min -15.6
   5_5_trim_leaves    worst slack max 45.5, worst slack min 4.8

   final              worst slack max 45.5, worst slack min 13.8

The die is 0.594 um narrower than in run top-33, because the partition is
1.188 um narrower and the floorplan stage sizes the core from the cells it
holds. Each stage database is saved in the build folder, so the run can go
on from its last finished stage.
