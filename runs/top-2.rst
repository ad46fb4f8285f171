Top placement with scan clock muxes
===================================

RTL commit f9bcaaf adds a test mux on every clock of the top, so that
``scan_clk`` shifts every register, and the scan stitcher no longer begins a
chain on a falling-edge flop. The partitions are macros from the sc-3 abstract
and slow timing view.

The report stage printed::

   core 196.722 x 279.720 um, die 198.882 x 281.880 um
   utilization 31.9% (cells 1380.8 um2, macros 2247.2 um2, over core 55027.1 um2 less partitions 43638.8 um2)
   cells 9196, SLVT 2162 (23.5%, limit 35%)
   rx_clk_f   wns    293.6 ps  tns        0.0 ps  failing endpoints 0
   rx_clk_h   wns    756.0 ps  tns        0.0 ps  failing endpoints 0
   host_clk   wns    160.9 ps  tns        0.0 ps  failing endpoints 0
   ring_clk   wns   3794.3 ps  tns        0.0 ps  failing endpoints 0
   core_clk   wns    129.0 ps  tns        0.0 ps  failing endpoints 0

Setup is met in every clock. The figures rest on the partition's view before
its clock tree exists and on the SRAM's typical-only model with the 10% derate,
so they are estimates. The utilization of 31.9% against the specified 52% stays
open, as in top-1, and ``make check-floorplan`` fails on it.
