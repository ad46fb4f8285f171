Runs
====

Each row is one flow run that decided something. For the placed runs, slack is
setup slack at the SS corner in ``full`` mode with 5% OCV and the setup
uncertainty, from estimated parasitics after detailed placement, as written by
the flow's report stage (``build/<level>/reports/3_4_detail_place.summary.txt``),
and hold, overflow and DRC read "not run". For the routed runs, slack and hold
are the worst over every mode and corner of the whole sign-off run, on extracted
parasitics, and DRC counts the sign-off deck's violations. Area is the
standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - sc-1
     - ``ptd_sc``
     - 7c8d3bc
     - detailed placement
     - -262.2
     - -45,347.5
     - not run
     - not run
     - not run
     - 56,964
     - 6,730.0
   * - top-1
     - ``ptd_top``
     - 9fff5f2
     - detailed placement
     - -89.2 (``rx_clk_f``)
     - -89.2
     - not run
     - not run
     - not run
     - 8,513
     - 1,382.4
   * - sc-2
     - ``ptd_sc``
     - 29946d1
     - detailed placement
     - -153.0
     - -4,333.0
     - not run
     - not run
     - not run
     - 54,180
     - 6,673.4

   * - sc-3
     - ``ptd_sc``
     - f9bcaaf
     - detailed placement
     - -7.4
     - -19.2
     - not run
     - not run
     - not run
     - 48,564
     - 6,086.6
   * - top-2
     - ``ptd_top``
     - f9bcaaf
     - detailed placement
     - 129.0 (``core_clk``), 160.9 (``host_clk``)
     - 0
     - not run
     - not run
     - not run
     - 9,196
     - 1,380.8
   * - sc-4
     - ``ptd_sc``
     - f9bcaaf
     - GDS, sign-off
     - -144.9
     - -22,520
     - -6.7 ps
     - 0
     - 0
     - 49,436
     - 6,142.1
   * - sc-5
     - ``ptd_sc``
     - f9bcaaf
     - GDS, SIGNOFF PASS
     - +20.0
     - 0
     - +8.3 ps
     - 0
     - 0
     - 49,195
     - 6,139.7
   * - sc-6
     - ``ptd_sc``
     - 59908fb
     - GDS and whole sign-off, SIGNOFF PASS
     - +9.4
     - 0.0
     - +7.8 ps
     - 0
     - 0
     - 49,848
     - 6,231.0
   * - sc-7
     - ``ptd_sc``
     - eee54fc with the hold margin between the partition's trees
     - GDS and whole sign-off, SIGNOFF PASS
     - +12.5
     - 0.0
     - +7.4 ps
     - 0
     - 0
     - 49,850
     - 6,231.2
   * - sc-8
     - ``ptd_sc``
     - 654597a with the tester's shift-mode sample budget and the clock arrival stage
     - GDS and whole sign-off, SIGNOFF PASS
     - +12.9
     - 0.0
     - +7.7 ps
     - 0
     - 0
     - 49,784
     - 6,226.3
   * - top-3
     - ``ptd_top``
     - f9bcaaf
     - global route; detailed route stopped
     - -170.3 (estimated)
     - not run
     - +9.9 ps (estimated)
     - 0
     - not run
     - not run
     - not run
   * - top-4
     - ``ptd_top``
     - f9bcaaf
     - GDS and whole sign-off
     - +12.4
     - 0.0
     - -115.4 ps (shift, SS)
     - 0
     - 0 (1 routing marker)
     - 12,282
     - 1,581.9
   * - top-5
     - ``ptd_top``
     - f9bcaaf
     - GDS and whole sign-off
     - -63.3
     - -112.1
     - -50.0 ps (shift, FF)
     - 0
     - over 9,000 routing markers (patches dropped)
     - 12,887
     - 1,624.2
   * - top-6
     - ``ptd_top``
     - 59908fb
     - GDS and whole sign-off
     - -6.1
     - -14.6
     - -40.6 ps (shift, SS)
     - 0
     - 0
     - 14,392
     - 1,745.1
   * - top-7
     - ``ptd_top``
     - 59908fb
     - GDS; sign-off not run
     - not run
     - not run
     - not run
     - 0
     - not run
     - not counted
     - not counted
   * - top-8
     - ``ptd_top``
     - 59908fb
     - GDS and whole sign-off
     - -3.6
     - -6.3
     - +5.0 ps
     - 0
     - 0
     - 13,904
     - 1,702.0
   * - top-9
     - ``ptd_top``
     - 8b5d2f9
     - GDS and whole sign-off
     - +15.7
     - 0
     - -6.8 ps
     - 0
     - 0
     - 13,234
     - 1,665.9
   * - top-10
     - ``ptd_top``
     - 71fc394
     - GDS and whole sign-off
     - +18.1
     - 0
     - +10.2 ps
     - 0
     - 0
     - 13,243
     - 1,667.2
   * - top-11
     - ``ptd_top``
     - 7d4cee4
     - GDS and whole sign-off
     - +35.7
     - 0
     - -3.9 ps
     - 0
     - 0
     - 13,433
     - 1,710.5
   * - top-12
     - ``ptd_top``
     - 4c3e85d
     - GDS and whole sign-off
     - +12.9
     - 0
     - +4.0 ps
     - 0
     - 0
     - 13,849
     - 1,740.8
   * - top-13
     - ``ptd_top``
     - 78764e8
     - GDS and whole sign-off (fails clock-pin slew; flow reverted)
     - +29.8
     - 0
     - +5.4 ps
     - 0
     - 0
     - 14,055
     - 1,746.3
   * - top-14
     - ``ptd_top``
     - 93e6a40
     - GDS; no sign-off (the flow's own timing read a setup miss; change taken back)
     - -76.1 (flow's own timing)
     - -7,634.6 (flow's own timing)
     - +12.9 ps (flow's own timing)
     - 0
     - not run
     - 14,468
     - 1,780.3
   * - top-15
     - ``ptd_top``
     - 5bec520
     - both levels rebuilt on a new machine; GDS and whole sign-off, SIGNOFF PASS (every figure as in top-12)
     - +12.9
     - 0
     - +4.0 ps
     - 0
     - 0
     - 13,849
     - 1,740.8
   * - top-16
     - ``ptd_top``
     - 3f3e975
     - GDS and whole sign-off (fails clock-pin slew; flow not taken)
     - +28.0
     - 0
     - +10.1 ps
     - 0
     - 0
     - 13,763
     - 1,727.7
   * - top-17
     - ``ptd_top``
     - 74c915f
     - GDS and views; no sign-off (the flow's own timing read a setup miss)
     - -93.7 (flow's own timing)
     - not read
     - +6.4 ps (flow's own timing)
     - 0
     - not run
     - not read
     - not read
   * - top-18
     - ``ptd_top``
     - 75cac74
     - stopped in the first repair stage on the routed top; its stages up to routing went to top-19
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - not read
   * - top-19
     - ``ptd_top``
     - d94215e
     - GDS and whole sign-off (fails setup at m_axis_tready and the clock skew goal; no partition sign-off in its folder)
     - -32.9
     - -477.4
     - +3.5 ps
     - 0
     - 0
     - 14,528
     - 1,795.1
   * - top-20
     - ``ptd_top``
     - 15db095
     - GDS and whole sign-off (fails setup at the rx_sample ports and the clock skew goal)
     - -20.3
     - -1,024
     - +11.6 ps
     - 0
     - 0
     - 14,713
     - 1,807.4
   * - top-21
     - ``ptd_top``
     - 92394ff
     - GDS and whole sign-off (fails shift-mode hold at the ring ports and the clock skew goal)
     - +25.2
     - 0
     - -16.6 ps
     - 0
     - 0
     - 14,495
     - 1,792.8
   * - top-22
     - ``ptd_top``
     - e402a23
     - GDS and whole sign-off (fails shift-mode hold at the rx_sample ports)
     - +30.3
     - 0
     - -9.3 ps
     - 0
     - 0
     - 14,468
     - 1,790.3
   * - top-23
     - ``ptd_top``
     - d72703d
     - GDS and whole sign-off (fails shift-mode hold at the rx_sample ports by 0.8 ps)
     - +9.5
     - 0
     - -0.8 ps
     - 0
     - 0
     - 14,574
     - 1,798.0
   * - top-24
     - ``ptd_top``
     - 793e6e6
     - GDS and whole sign-off, SIGNOFF PASS
     - +0.6
     - 0
     - +1.8 ps
     - 0
     - 0
     - 14,597
     - 1,799.7
   * - top-25
     - ``ptd_top``
     - 7baf722 with the ring pin lead and a first trim stage, not kept
     - GDS and whole sign-off (every item passes but levels, for want of the partition's record in the run's folder; own checks fail the rate switch and the per-sink skew)
     - +5.3
     - 0
     - +2.7 ps
     - 0
     - 0
     - 14,607
     - 1,801.1
   * - top-26
     - ``ptd_top``
     - 4f7a4a9
     - GDS and whole sign-off, SIGNOFF PASS
     - +4.7
     - 0
     - +1.5 ps
     - 0
     - 0
     - 14,611
     - 1,802.4
   * - top-27
     - ``ptd_top``
     - b2c25fb
     - GDS and whole sign-off, SIGNOFF FAIL (slack, goals); not kept
     - -19.3 (``rx_sample1[21]``)
     - -589.5
     - +1.5 ps
     - 0
     - 0
     - 13,901
     - 1,744.3
   * - top-28
     - ``ptd_top``
     - c139473
     - GDS and whole sign-off, SIGNOFF FAIL (slack); not kept
     - -1.3 (``rx_sample1[9]``)
     - -2.6
     - +2.6 ps
     - 0
     - 0
     - 13,844
     - 1,739.4
   * - top-29
     - ``ptd_top``
     - ded4740 with the swap stage and both options on
     - last stage, finish, GDS and whole sign-off, SIGNOFF PASS
     - +6.1
     - 0
     - +2.6 ps
     - 0
     - 0
     - 13,844
     - 1,739.4
   * - top-30
     - ``ptd_top``
     - eee54fc with the hold margin between the partition's trees, on sc-7
     - GDS and whole sign-off, SIGNOFF PASS
     - +0.7
     - 0
     - +1.5 ps
     - 0
     - 0
     - 13,853
     - 1,739.9
   * - top-32
     - ``ptd_top``
     - 654597a on the locked outline, on sc-8
     - GDS and whole sign-off, SIGNOFF FAIL (IR drop 2.96% on VSS, clock slew, clock skew goal 83.0 ps)
     - +54.4
     - 0
     - +6.2 ps
     - 0
     - 0
     - 13,966
     - 1,759.0
   * - top-33
     - ``ptd_top``
     - e56fe19 with the channel straps, slew-bounded scan taps and 15 ps delay limit, on sc-8
     - GDS and whole sign-off, SIGNOFF PASS
     - +44.3
     - 0
     - +8.3 ps
     - 0
     - 0
     - 13,897
     - 1,755.6
   * - sc-9
     - ``ptd_sc``
     - f4a35fe, the mended RTL
     - GDS and whole sign-off, SIGNOFF FAIL (slew of one u_lms net, shift-mode hold 0.9 fs short at FF, clock skew goal 36.8 ps)
     - +9.1 (flow's final report)
     - 0
     - -0.0009 ps
     - 0
     - 0
     - not kept (50,461 after synthesis)
     - 6,183.2
   * - top-34
     - ``ptd_top``
     - f4a35fe, on sc-9
     - stopped in the first repair stage on the routed database
     - +28.3 at global route
     - 0
     - not run
     - 0
     - not run
     - not counted
     - not counted
   * - sc-10
     - ``ptd_sc``
     - f4a35fe with slew and shift-mode hold margins (flow of 7590f35)
     - GDS and whole sign-off, SIGNOFF FAIL (slew of one u_lms net, clock skew goal 36.4 ps)
     - +11.0
     - 0
     - +11.0 ps
     - 0
     - 0
     - 51,000
     - 6,293.0
   * - top-35
     - ``ptd_top``
     - f4a35fe, on sc-10
     - GDS and whole sign-off, SIGNOFF FAIL (levels on sc-10's verdict, record; crossings open on a merged register name, passing once the list was corrected)
     - +45.5
     - 0
     - +5.3 ps
     - 0
     - 0
     - not counted
     - 1,831.6
   * - sc-11
     - ``ptd_sc``
     - f4a35fe with a moved ring clock target, a 10 ps shift-mode hold margin and a routed repair stage
     - GDS and whole sign-off, SIGNOFF PASS
     - +15.4
     - 0
     - +12.0 ps
     - 0
     - 0
     - 49,593
     - 6,190.7
   * - top-36
     - ``ptd_top``
     - 0c8966d, on sc-11
     - GDS and whole sign-off, SIGNOFF PASS
     - +10.3
     - 0
     - +6.5 ps
     - 0
     - 0
     - 14,721
     - 1,810.2

Each run has a short record beside this table, titled by what the run did.
