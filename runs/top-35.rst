Top on the partition of run sc-10 (top-35)
==========================================

This run built the top from synthesis to GDS and views on the views of run
sc-10, at the RTL of commit f4a35fe (flow's final report: setup +45.5 ps, hold
+13.8 ps). ``signoff run signoff/ptd_top.toml -j 4`` then ended::

   OPEN  crossings    11 of 13 items passed, 358 s
         fail synchroniser/u_clock.enable_half: u_clock.sel_half: matches no crossing ...
         fail other/u_clock.enable_half: u_clock.sel_half: matches no crossing ...
   FAIL  levels       0 of 1 items passed, 0 s
         fail ptd_sc: build/signoff/ptd_sc/report.json says FAIL
   FAIL  record       14 of 19 items passed, 0 s
   SIGNOFF FAIL ptd_top (not signed off): 27 passed; failed: levels, record; open: crossings

Every other check passed: setup +45.5 ps and hold +5.3 ps over every mode and
corner, electrical, clocks, IR drop, DRC, LVS, equivalence, gate simulation,
coverage and mutants. ``levels`` fails on the partition's own verdict (run
sc-10), and ``record`` on figures that moved since the last recorded run. Synthesis merged ``u_clock.sel_half``
into ``u_clock.enable_half``, so the crossing entries that still named
``sel_half`` matched nothing. With ``sel_half`` taken out of them,
``signoff run --only crossings`` passed 13 of 14 items on this database, the
fourteenth asking to remove the pending row, which no longer fails.

The scan flush, the four-state reset and the flat timing passed (least setup
+11.0 ps, least hold +5.3 ps in shift mode at FF, +7.5 ps across a partition
boundary). The least slack between the receive clocks at SS is 126.5 ps from
``rx_clk_h`` to ``rx_clk_f`` (setup) and 283.0 ps from ``rx_clk_f`` to
``rx_clk_h`` (setup).

The rate-switch netlist simulation (``scripts/rate_switch.py``) failed at FF
only: the low phase at the rate mux output was 469.9 ps in every full-rate
cycle against the 470 ps floor, from the first cycle after reset. The
functional repair stage had chosen the ``rx_clk_f`` pin buffer
(``BUFx2_ASAP7_75t_SL``) at the slow corner alone, where it left 0.00 ps
between fall and rise; STA on the same wires reads 0.63 ps at FF. At SS every
check passed, with each partition's ``rate_half`` pin changing 619 to 654 ps
before the next ``core_clk`` edge there. The first run of the simulation had
also failed on the select margin: it asked for 900 ps there, a figure taken
from the RTL, where the select changes 941 ps before the edge at the register.
The script now takes the bound from the partition's input budget for
``rate_half`` (0.6 of the full-rate period less the partition's ``core_clk``
insertion, 401.1 ps at SS and 463.8 ps at FF on this run's views), and the pin
buffer is chosen at both corners.

The flow's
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
