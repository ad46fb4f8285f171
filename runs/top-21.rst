Scan taps chosen at both corners (top-21)
=========================================

This run took the top of run top-20 from the scan balance stage (4_3) through
routing, the repair stages, finish, views and GDS with commit 92394ff. The
scan balance stage loaded both corners and tried each net of the core mux's
scan path, from the ``scan_clk`` input buffer to the mux, as the tap of every
other test mux, with the chain length that left the smaller of the larger
offsets at SS and FF. The shift repair stage (5_4) matched the partitions' pins
and the chains on the larger of the two offsets as well.

Stage figures
-------------

The scan balance stage printed, on the placement estimate::

   balance: u_host_test_mux on tap net2284: 19 buffers, 31.8 ps at the worse corner
   balance: u_host_test_mux on tap u_clock/net2355: 4 buffers, 11.3 ps at the worse corner
   balance: u_host_test_mux takes tap u_clock/net2355 with 4 buffers
   balance: u_ring_test_mux takes tap u_clock/net2356 with 4 buffers

``u_clock/net2355`` is the core mux's own scan input, at the west end of the
channel, so the host tree now shares the core scan path's long wires. The
stage took 11.5 minutes at 8 threads, because every trial times both corners.
In stage 5_4 the host tree ended 2.7 ps (SS) and -4.4 ps (FF) from the core
tree's mean (run top-20: +18.0 ps at SS, where that stage balanced on the mean
of the corners).

Sign-off
--------

``signoff run signoff/ptd_top.toml -j 12 --record`` printed::

   FAIL  slack        72 of 76 items passed, 62 s
           fail hold/shift/SS: -0.016601 ns (at least 0), ring_in_data[16] to u_ring/buffer_data[16]$_SDFFE_PN0P_/D; 8 of 4263 endpoints miss, by 0.06564 ns in all
           fail pending/setup/full/SS: nothing fails under the pending row ptd_top:slack:setup/full/SS: remove the row
   OPEN  goals        4 of 5 items passed, 0 s
           fail clock_skew_ns: 0.11539 (at most 0.08)

=========================  ===========  ===========
Figure                     top-20       top-21
=========================  ===========  ===========
Setup slack, worst (ps)    -20.3        +25.2
Hold slack, worst (ps)     +11.6        -16.6
Clock skew, goal 80 (ps)   87.5         115.4
Cell area (um2)            1,807.4      1,792.8
Power, workload (mW)       156.2        156.1
=========================  ===========  ===========

Every other item passed, DRC and LVS included.

Diagnosis
---------

Flat timing in shift mode at SS (late arrivals) put the partitions' ring
registers 72 ps after their core registers and the top's ring registers 69 ps
after the top's core registers, where stage 5_4 had left the partitions' pins
within 15 ps. That stage had taken all four buffers out of the ring mux's scan
chain and put one back beside the mux. The new buffer's input hangs on the long
tap net ``u_clock/net2356``, and the extracted wires of the stage's input have
no branch to it, so the stage timed it as if it stood at the net's driver. On
the routed wires the buffer took 71 ps at SS, with 33 ps of wire ahead of it.
The late ring registers set both the hold misses at the ring ports and the
high end of the clock skew (763.8 ps at ``u_ring/buffer_data[9]``). The low end
is three registers of the receive clock tree at 648.5 ps (``rate_pause[1]``,
``rate_pause[3]`` and the first flop of ``u_half_enabled_sync``), 18 ps before
the next register.

Next fixes
----------

- Keep the farthest buffer of every scan chain in the shift repair stage, so
  that only buffers beside the mux, on short nets, are added or taken out.
- Delay the registers of the other trees that come more than 25 ps before the
  core tree's mean with buffers of their own, except the rate mux's enable
  flops.
