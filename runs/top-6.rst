Top on the frozen RTL (top-6)
=============================

This run took the top of RTL commit 59908fb, on the partition of run sc-6,
from synthesis to GDS with every fix of runs top-4 and top-5, and ran the whole
sign-off on it (``signoff run signoff/ptd_top.toml -j 4 --record``). The
partition's die grew to 168.156 x 65.880 um, so the top's die is 197.694 x
284.580 um (1.44 to 1). Detailed routing and both repair stages' routing ended
with no marker.

With the open items listed as item rows in ``signoff/pending``, every check
passes but slack, electrical and goals, whose items below are open. The
'failed' checks of the run's last line failed only on the pending rows of the
unrouted top, which are now removed. DRC judged no violation, LVS and the
routing check are clean, the IR drop with the partitions' 18.69 mW each stays
under 2%, and the figures were written to ``runs/signoff.csv``. The sign-off
line::

   SIGNOFF FAIL ptd_top (not signed off): 5 passed; ...; open: slack, electrical, goals; not applicable: frozen, rebuilt, faults

What still fails
----------------

Each item stands in ``signoff/pending`` with its figure::

   fail slew/full/SS: 3 pins over; worst scandelay_u_rx_h_test_mux_38/A 0.3549 ns (at most 0.32), u_clock/u_test_mux/u_gate1/A 0.3548 ns (at most 0.32)
   fail setup/full/SS: -0.006114 ns (at least 0), m_axis_tready to u_packer/m_axis_tdata[47]$_DFFE_PP_/D; 3 of 4271 endpoints miss, by 0.01462 ns in all
   fail hold/shift/SS: -0.040552 ns (at least 0), ring_in_valid to u_ring/buffer_data[13]$_SDFFE_PN0P_/D; 20 of 4263 endpoints miss, by 0.405 ns in all
   fail clock_skew_ns: 0.26096 (at most 0.08)

=====================================  ================================================================
Failure                                Cause and next fix
=====================================  ================================================================
Slew on the ``scan_clk`` pin net       The pin drives the five test muxes and their delay chains over
                                       one long net. It is a clock in shift mode and held at 0 in the
                                       functional modes, so no repair stage buffers it. Give the pin a
                                       buffer beside the muxes, as the receive clock pins have.
Setup on ``m_axis_tready``, 6.1 ps     The functional repair stage repairs hold and slew only and left
                                       +0.7 ps in the flow's own timing. Let it repair setup with a
                                       margin as well.
Shift-mode hold on the ring inputs     The shift-mode stage ran first, and the functional stage then
                                       delayed core leaves, which moves the mean ``scan_clk`` arrival
                                       that the port budgets count from. Run the shift-mode stage last,
                                       or repeat it.
Clock skew in shift mode               ``scan_clk`` reaches the top's own registers from 611 to 872 ps
                                       at SS: the ring tree's registers arrive with the partitions' ring
                                       pins, ahead of the ring trees inside them. No stage balances the
                                       top's own registers of the five trees against each other.
=====================================  ================================================================

The top's own core registers spread from 518 to 618 ps at SS in ``full``
(100 ps), against 420 to 526 ps in top-4, after the leaf delays of the repair
stage (nine buffers on eight leaves).

The project's own checks
------------------------

On this database the scan flush of all five chains and the four-state reset
pass. The flat timing fails: its failing setup paths are the partitions'
internal ``ring_clk`` to ``core_clk`` paths, which the partition's constraints
except and the top's do not, and it shows the partitions' internal hold 6 to
14 ps short, against +7.8 ps alone. Across the boundary the functional modes
pass and shift mode misses hold by 66.5 ps. The per-sink insertion over all
10,863 ``core_clk`` sinks is 483.3 to 636.9 ps (skew 153.6 ps) and over 1,035
``host_clk`` sinks 195.3 to 285.3 ps (skew 90.0 ps), both over their budgets.
The rate-switch netlist simulation finds 467.8 ps low phases at the rate mux
output, 2.8 ps of rise and fall difference that the receive clock pin buffers
added, and 470.3 ps behind the test mux; data resumed with every whole frame
exact. Utilization by the plan's definition is 37.7% against 52%.
