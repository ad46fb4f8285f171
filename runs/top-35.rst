Top on the partition of run sc-10, in progress (top-35)
=======================================================

This run builds the top from synthesis on the views of run sc-10, at the RTL
of commit f4a35fe. It had reached its repair stages on the routed database
when this record was written, and no check has run on it yet. The flow's own
reports read::

   2_2_floorplan   die 193.266 x 274.320 um, 53016.7 um2 (height to width 1.42),
                   channels 2.664 um
   3_4_detail_place   worst slack max 60.4
   4_2_balance        worst slack max 28.2
   5_1_global_route   worst slack max 36.1, worst slack min 4.7 (10.0 after repair)
   5_3_eco            worst slack max 61.3 (before repair), worst slack min -15.6
   5_5_trim_leaves    worst slack max 45.5, worst slack min 4.8

The die is 0.594 um narrower than in run top-33, because the partition is
1.188 um narrower and the floorplan stage sizes the core from the cells it
holds. Each stage database is saved in the build folder, so the run can go
on from its last finished stage.
