Top routed with the SRAMs in one column (top-4)
===============================================

This run took the top of RTL commit f9bcaaf, on the routed partition's views
of run sc-5, from the floorplan to GDS, and ran the whole sign-off on it
(``signoff run signoff/ptd_top.toml -j 4``, 33 minutes). It is the first top
run that completed detailed routing.

Change
------

The eight SRAMs stand in one column flush with the east edge, lane 0 of each
pair on lane 1, so that no SRAM's pins escape across another (run top-3 found
no path for five nets over the outer SRAM of a side-by-side pair). The stream
pins moved to M6, which crosses the SRAM column. The die narrowed from 210.870
to 196.506 um (1.43 to 1) and the top's utilization rose from 24.3% to 34.5%.
Detailed routing converged in 11.7 minutes to one marker.

What sign-off found
-------------------

With the pending rows of the unrouted top still in place, every check whose
row is the only failure passed: lock, design, bench, coverage, mutants, size,
structure, equiv, rtl, grid, placement, parasitics, corners, lvs, power,
macros, constrained, sdc, exceptions, gatesim and drc (0 judged violations).
The real failures::

   fail slew/full/SS: 24 pins over; worst u_clock/u_ring_test_mux/u_gate0/B 1.212 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: rx_clk_f, rx_clk_h
   fail unlisted/full: 4 crossings with no [[crossing]] entry: u_clock.enable_full (rx_clk_f) to u_clock.u_full_enabled_sync.stage_q[0][0] (rx_clk_h), ...
   fail hold/full/FF: -0.003801 ns (at least 0), u_align3/waddr[5]$_DFFE_PP_/QN to u_sram3_lane1/u_memory/waddr_in[5]
   fail hold/shift/SS: -0.11543 ns (at least 0), cut_toggle_q$_SDFFE_PN0P_/QN to u_regs/u_cut_sync/stage_q[0][0]$_SDFF_PN0_/D; 33 of 4217 endpoints miss
   fail slew/full/TT: 80.847 ps (at most 60), _559_/CLK; 22 of 1726 pins over
   fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: VDD and ring_data[111] at 130.656 66.622 um
   fail drop/VDD: 2.7451 % (at most 2), 19.2 mV at u_sram0_lane1/u_memory (191.246, 230.448)
   fail drop/VSS: 2.9914 % (at most 2), 20.9 mV at u_sram0_lane1/u_memory (191.246, 230.064)
   fail clock_latency_ns: 0.64156 (at most 0.6)
   fail clock_skew_ns: 0.25119 (at most 0.08)

Setup held everywhere (+12.4 ps at SS in ``full``). The partitions count in the
IR and power checks with the 18.46 mW of their own run, so the top's IR drop
now carries their load.

Causes and fixes
----------------

=====================================  ================================================================
Failure                                Cause and fix
=====================================  ================================================================
Slew on the test mux enables and the   ``test_mode`` is held by case analysis in every mode, so no
reset synchronizers                    repair stage buffered it: one INVx1 drove six mux gates over
                                       41 um. The placement repair now frees it for the electrical
                                       repair only.
``rx_clk_f`` and ``rx_clk_h`` drive    Each receive clock pin drove a rate mux gate and a test mux gate
mux gates from the port                straight from the port. A buffer is placed beside the rate mux.
Unlisted crossings                     Since the rate mux enables are no longer held by case analysis,
                                       their synchronizers see them: listed as synchronizers.
Shift-mode hold, 115 ps                The routed ``scan_clk`` pin net reaches the five test muxes 45 to
                                       122 ps apart, against the estimate that balanced them. A new
                                       stage repairs shift-mode hold on extracted wires and routes
                                       again, ahead of one for the functional mode.
Clock slew at TT                       One leaf of the top's core tree spans 128 um of the logic column
                                       with 21 flops. Long leaf wires get buffers after the tree.
M5 spacing                             A core M5 strap in the channel ends 0.03 um from a ring pin's
                                       wire. Strap pieces in the channels within 0.4 um of a partition
                                       pin are taken out with their via stacks.
IR drop at the SRAM column             The last M7 strap pair stood west of the SRAM column, which drew
                                       its current through M6 alone. The M7 straps are now offset so
                                       that a pair runs over the column.
Clock latency and skew goals           Both figures span every tree, and the worst are from shift mode,
                                       where ``scan_clk`` reaches the top's core registers at 523 ps
                                       and its ring registers at 774 ps. In ``full`` the top's own
                                       core registers spread from 420 to 526 ps; a functional-mode
                                       stage delays early leaves on extracted wires.
=====================================  ================================================================

Not run on this database: the flat timing, clock insertion, scan shift,
four-state and rate-switch scripts.
