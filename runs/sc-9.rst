First layout of the partition with the mended rate switch (sc-9)
================================================================

This run built the partition from synthesis at commit f4a35fe, the first RTL
with the mends of DR-19, DR-20 and DR-29 to DR-35: the NCO that steps in every
cycle and follows the pair phase, the step over the fixed-length pause at the
first edge after it, the sof of an odd pair across the pause cleared, the
ring node's buffer without reset, the core reset flag that resets to running,
and the access assertion in the register bank. The partition's port
``rate_pause`` is gone. Its synthesis now reads only the partition's own
sources (``flow/ptd_sc/sources.mk``), so a change to the top alone no longer
runs the partition again.

Two trials before it were stopped at placement. With the rate input selecting
the operands of the stage 12 adder, the path from the ``rate_half`` pin missed
its 40% input budget by 237 ps at the scan-stitched placement. The three phase
sums are now formed side by side and the rate input only selects among them
(-13.3 ps after resizing, the usual ``u_ted`` path, closed by the later stages
as in run sc-8).

``signoff run signoff/ptd_sc.toml -j 4`` ended in SIGNOFF FAIL:

   FAIL  electrical   10 of 19 items passed
         fail slew/full/FF: 30 pins over; worst u_lms/_08710_/A 0.3402 ns (at most 0.32)
   FAIL  slack        44 of 45 items passed
         fail hold/shift/FF: -0.000855 ns (at least 0), scan_in_ring to u_ring_node/buffer_data[0]$_DFFE_PP_/SI
   FAIL  goals        2 of 3 items passed
         fail clock_skew_ns: 0.036847 (at most 0.03)

The slew misses sit on one net of ``u_lms``, a BUFx10 that placement inserted
and that drives 86 pins (324 ps at SS, 340 ps at FF against 320 ps). The flow's
own final report showed them too. The hold miss is the port path into the
first flop of the ring chain, which had 9.4 ps on the placement estimate of
the shift-mode hold stage. Run sc-10 repairs slew with a margin on the global
routes and shift-mode hold with a 20 ps margin. The clock skew is taken up in
run sc-10.
