Top with scan pins matched on the routed wires (top-9)
======================================================

This run rebuilt the top from its clock tree stage with leaves of at most 10
registers (20 before), through routing and the two repair stages, to GDS and
its views, and ran the whole sign-off on it (``signoff run
signoff/ptd_top.toml -j 4``). The die is unchanged, 197.694 x 284.580 um. A
trial of the same fixes on top-8's tree with 20-register leaves was taken to
GDS and sign-off first; its figures are quoted below as "the trial".

The sign-off line::

   SIGNOFF FAIL ptd_top (not signed off): 27 passed; failed: slack, record; open: goals; not applicable: frozen, antenna, rebuilt, faults

The 'record' check failed because the figures moved from those recorded for
top-8 (setup +15.7 ps against -3.6 ps, cell area 1,665.9 against 1,702.0 um2,
wire length 122,480 against 125,570 um); this run was not made with
``--record``, so ``runs/signoff.csv`` still holds top-8's figures. This run's
figures::

   die_area_um2=56260 core_area_um2=55223 cell_area_um2=1665.9 wire_length_um=1.2248e+05 power_mw=155.52
   period_ns=0.9412 setup_slack_ns=0.015651 hold_slack_ns=-0.00682 timed_endpoints=13864

What changed and why
--------------------

- Scan balance (placement): the trees that reach the partitions are judged by
  the partitions' pins alone, so that each partition's ``core_clk`` and
  ``ring_clk`` pins get ``scan_clk`` together, as the partition was signed
  off. In top-8 the ring tree's mean was its 120 top registers', and
  ``u_sc0``'s ring pin got ``scan_clk`` 370 ps after its core pin.
- On the routed top the placement estimate no longer held: in the trial the
  ring pins came 11 to 75 ps after the core pins at SS (flat timing: shift
  hold inside ``u_sc0`` -79.0 ps). The shift-mode repair stage now matches the
  pins on the extracted wires (``flow/scripts/scan_pins.tcl``): here it took
  five buffers out of the ring mux's scan chain and put one back, put one to
  three buffers in front of three partitions' ring pins, and gave the last of
  each the master that leaves the least. Before its reroute the stage read -6.2 to -0.1 ps (ring pin less
  core pin); after it, the routed wires read -13.7 to -6.9 ps.
- The ``rx_clk_f`` pin buffer is chosen in the functional repair stage on the
  extracted wires (``flow/scripts/pin_buffer.tcl``): ``BUFx6f_ASAP7_75t_L``
  in the trial, 0.02 ps of fall less rise delay to the rate mux output,
  0.07 ps here after the reroute.
- Functional repair setup margin 30 ps (15 before): in the trial the
  functional stage left +30.5 ps in the flow's own timing, and sign-off read
  +21.4 ps after the shift stage (-3.6 ps in top-8).
- Shift-stage slew margin 25% (10% before): in the trial the full reroute
  after the stage took ``u_ring/_163_`` to 332.8 ps against 320 ps.
- The legalizer in the repair stages left two new hold buffers overlapping;
  only the placement check saw it (DPL-0033). The stage now legalizes again,
  and at last with every cell free, which the trial and this run needed.

What still fails
----------------

::

   fail hold/full/FF: -0.00682 ns (at least 0), ring_out_ready to u_sc3/ring_out_ready; 1 of 4266 endpoints miss
   fail hold/full/TT: -0.004032 ns (at least 0), ring_out_ready to u_sc3/ring_out_ready; 1 of 4266 endpoints miss
   (and the same two in half mode)
   fail clock_skew_ns: 0.35972 (at most 0.08)

=====================================  ================================================================
Failure                                Cause and next fix
=====================================  ================================================================
Hold at ``u_sc3/ring_out_ready``,      The two buffers in front of ``u_sc3``'s ring_clk pin delay
6.8 ps at FF                           functional ``ring_clk`` too, so the partition captures the port
                                       later, and no functional hold repair ran after the shift stage.
                                       The flow now has a functional hold stage (5_5) after it.
Clock skew goal, 359.7 ps             In shift mode the ring tree's 120 top registers now come with
                                       the partitions' ring pins, about 180 ps before the other trees'
                                       top registers, which come with the partitions' internal
                                       registers (137.3 ps in top-8). Next fix: balance the ring tree's
                                       top registers against the partitions' internal ring_clk arrival
                                       (pins plus the partition's own 186.4 ps), as the core tree's are
                                       against core_clk; that serves functional ring_clk and shift.
=====================================  ================================================================

Setup passes at +15.7 ps (the pending setup rows of top-8 are removed), and
so do electrical (slew), DRC, LVS, IR drop (static), the bench on the gate
netlist, mutants and coverage.

The committed flow goes one step further than this run: the shift stage's
fine steps run a second round (the ring tree's load from the pin buffers had
moved the latest pin by 6.2 ps), and a functional hold stage (5_5) follows
the shift stage. Those two were run (as top-10) but not recorded here; this
record is of the flow without them.

The project's own checks
------------------------

Excerpts are in ``runs/top-9_own_checks.txt``.

- Scan flush of all five chains and the four-state reset: PASS.
- Rate switch: PASS. The shortest phases at the rate mux output at full rate
  are 470.7 ps high and 470.5 ps low (SS, maximum delays), against 470 ps;
  in top-8 469.9 ps.
- Flat timing: FAIL. Functional modes pass at both corners (setup +10.4 ps,
  hold +28.4 ps at SS and +8.4 ps at FF). Shift-mode hold misses by 9.6 ps at
  SS (2 endpoints, from the ``m_axis_tready`` port to
  ``u_packer/m_axis_tvalid`` and ``m_axis_tlast``) and by 5.8 ps at FF
  (33 endpoints; the three worst reported run from the ``rx_sample`` ports to
  the partitions' input registers, the other 30 were not listed by the
  report). These start at input ports, whose budgets count from the register nearest the mean ``scan_clk``
  arrival; in the flat netlist the partitions' 10,000 registers set that
  mean, at the top their pins, so the two runs take different reference
  registers, and sign-off (through the views) passes these paths. The flat
  script does not yet take the top's reference register; this is listed as a
  weakness of the check, not a pass. At SS the worst shift-mode hold path
  inside a partition now has +11.0 ps (-79.0 ps in the trial, -301.5 ps in
  top-8); at FF the paths inside the partitions were not read one by one.
- Clock insertion: FAIL. ``core_clk`` 363.7 to 458.3 ps over 10,863 sinks,
  skew 94.6 ps, 147.4 ps derated with the shared path credited, against
  100 ps (top-8: 93.4 and 154.4 ps; the top's own registers no longer reach
  490 ps, the partitions' registers now start at 363.7 ps). ``host_clk``
  208.1 to 270.4 ps, skew 62.3 ps, 95.5 ps derated, against 80 ps (top-8:
  78.7 and 113.3 ps), from the 10-register leaves.
- Utilization 37.0% against 52%: FAIL, as before (the outline cannot shrink,
  ``doc/plan.rst`` Floorplan).
