Top on the signed-off partition of run sc-11 (top-36)
=====================================================

This run built the top from synthesis to GDS and views on the views of run
sc-11, at the RTL of commit 0c8966d (a comment changed since f4a35fe), with
the ``rx_clk_f`` pin buffer now chosen at both corners and a retry of
detailed routing in the repair stages. ``signoff run signoff/ptd_top.toml -j 8
--record`` printed::

   PASS  crossings    13 of 13 items passed, 139 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ptd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +10.3 ps and hold +6.5 ps over every mode and corner, with every other
check passing, among them electrical, clocks, IR drop, DRC, LVS, equivalence,
gate simulation, coverage and mutants.

The pin buffer: of the 19 candidates on the extracted wires, ``BUFx3`` in SLVT
left the least difference between the rising and falling delay to the rate mux
output at either corner::

   pin_buffer: BUFx2_ASAP7_75t_SL     fall less rise  -0.02 ps at SS and   0.61 ps at FF, shorter phase 469.99 ps
   pin_buffer: BUFx3_ASAP7_75t_SL     fall less rise   0.18 ps at SS and   0.39 ps at FF, shorter phase 470.21 ps
   pin_buffer: rx_clk_f_buffer2407 gets BUFx3_ASAP7_75t_SL, at most 0.39 ps at either corner
   eco: rate mux output fall less rise 0.06 ps at SS and 0.43 ps at FF on the new wires

The shift-mode repair stage first stopped in detailed routing, as its first
attempt had in this run before the retry was written::

   [ERROR DRT-1231] Pin u_packer/tail_q\[146\]$_DFFE_PP_/SE does not have access point
   eco: DRT-1231 at u_packer/tail_q\[146\]$_DFFE_PP_/SE, the wires of net2378 are dropped and detailed routing runs again

The second attempt routed clean. The stages before the repair stages were not
run again for the retry, since their inputs had not changed.

The flow's reports read::

   2_2_floorplan      die 193.266 x 274.320 um, 53016.7 um2 (height to width 1.42),
                      channels 2.664 um
   3_4_detail_place   worst slack max 61.7
   4_2_balance        worst slack max 25.1
   5_1_global_route   worst slack max 36.0, worst slack min 9.2 (10.0 after repair)
   5_3_eco            worst slack max 10.2, worst slack min 15.2 (after)
   5_4_eco_shift      worst slack min 7.2 (after)
   5_5_trim_leaves    worst slack max 19.2, worst slack min 0.1
   5_6_eco_hold       worst slack max 10.2, worst slack min 14.6
   final              worst slack max 8.5, worst slack min 10.3

The project's own checks pass on this database (``runs/top-36_own_checks.txt``):

- the scan flush of all five chains with the functional inputs toggling;
- the four-state reset;
- flat timing of every mode at both corners: least setup +10.3 ps, least hold
  +6.4 ps (shift, FF), +12.7 ps across a partition boundary. Between the
  receive clocks the least setup slack at SS is 189.2 ps from ``rx_clk_h`` to
  ``rx_clk_f`` and 258.1 ps the other way;
- per-sink insertion: ``core_clk`` 10,686 sinks from 437.2 to 463.7 ps at SS
  in full mode (skew 26.5 ps, 98.7 ps derated, 83.0 ps with the shared path
  credited, against 100 ps), ``host_clk`` 1,037 sinks, skew 26.6 ps; the
  per-sink table of both clocks in both functional modes, from
  ``scripts/clock_table.sh``, is summarized in ``runs/top-36_clock_table.txt``;
- utilization 52.1% (target 52%), channels 2.66 um, SLVT share 19.9%;
- the rate-switch netlist simulation at SS and FF (``RATE SWITCH PASS``):
  10 switches, each cutting only its open frame, no wrong symbol; the
  shortest phase at the rate mux output 470.6 ps at SS and 470.1 ps at FF
  (floor 470 ps); each partition's ``rate_half`` pin changes 703.9 ps (SS)
  and 805.9 ps (FF) or more before the next ``core_clk`` edge there, against
  401.4 and 464.0 ps.

While the sign-off ran, a ``make`` of the pictures with ``THREADS=1`` on its
command line took that setting for a change of the stages' inputs and ran the
top's stages from synthesis to the ring clock balance again at one thread,
before it was stopped. It rewrote those stages' databases and
``build/ptd_top/synth.v`` in the build folder, not the routed database or its
views. Synthesis at eight threads, run again in a scratch folder, wrote a
``synth.v`` identical to the rewritten one, so sign-off read the netlist that
this layout came from. The picture of the routed top was made from the final
DEF by ``flow/scripts/picture.py`` directly; the placed picture in ``runs/`` is
still that of run top-35.
