Top on the first partition layout of the mended RTL, stopped (top-34)
=====================================================================

This run built the top from synthesis on the views of run sc-9 at commit
f4a35fe, as a trial of the mended RTL at the top while the partition was being
repaired. It was stopped in its first repair stage on the routed database,
because the partition's views were to change with run sc-10. The flow's own
reports read::

   4_3_scan_balance   worst slack max -1.5
   5_1_global_route   worst slack max 28.3, worst slack min 8.5
   5_2_detail_route   (stopped in 5_3_eco)

No check was run on it. It showed that the rate select, now taken by the
writers and the four partitions without a synchronizer, and the mux control
that follows the phase of ``rx_clk_h`` route and time at the top like the rest
of the design.
