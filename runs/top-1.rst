Top trial placement
===================

The first top netlist (RTL commit 9fff5f2) was placed with the four partitions
as macros from the placed partition's abstract and slow timing view, the eight
SRAMs in pairs on the east edge and the top logic between and beside them.

The report stage printed::

   core 198.774 x 284.040 um, die 200.934 x 286.200 um
   utilization 31.4% (cells 1382.4 um2, macros 2247.2 um2, over core 56459.8 um2 less partitions 44905.2 um2)
   cells 8513, SLVT 2158 (25.3%)
   rx_clk_f   wns    -89.2 ps  tns      -89.2 ps  failing endpoints 1
   rx_clk_h   wns    -20.6 ps  tns      -20.6 ps  failing endpoints 1
   host_clk   wns    127.2 ps  tns        0.0 ps  failing endpoints 0
   core_clk   wns     98.3 ps  tns        0.0 ps  failing endpoints 0

The two misses are the scan inputs of the rate mux's falling-edge enable flops.
The ASAP7 scan flop checks its scan input in every mode, and the scan chains of
``rx_clk_f`` and ``rx_clk_h`` began on those flops, so the path from
``scan_in[3]`` and ``scan_in[4]`` had half a period less the 40% input budget.
The RTL then put a test mux on every clock (commit 1c74302), so that
``scan_clk`` shifts every register, and a chain must not begin on a
falling-edge flop.

The top's own logic is 8,513 cells against the estimate of 14,000, so the
utilization by the plan's definition (top cells and SRAMs over the core less
the partition footprints) is 31.4% against the specified 52%. The area left
beside the partitions is set by the partition stack's height and the SRAM
strip's width, not by the top logic, so this target is listed as open.
