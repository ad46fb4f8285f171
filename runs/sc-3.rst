Partition placement with early Booth digits
===========================================

RTL commit f9bcaaf registers the Booth digits of the multiplier operands one stage
early in the timing and phase detectors and the combiner, keeps the phase
detector's products in carry-save form into stage 11, and adds the low half of
the timing detector's sum with a Kogge-Stone adder in stage 10. The partition
still matches the model bit for bit, and the bench passes at both levels.

The report stage printed::

   core 165.888 x 64.260 um, die 166.968 x 65.340 um
   utilization 57.1% (cells 6086.6 um2, macros 0.0 um2, over core 10660.0 um2 less partitions 0.0 um2)
   cells 48564, SLVT 16026 (33.0%, limit 35%)
   core_clk   wns     -7.4 ps  tns      -19.2 ps  failing endpoints 4
   ring_clk   wns   3350.2 ps  tns        0.0 ps  failing endpoints 0

=====================  ===========  ===========
Figure                 sc-2         sc-3
=====================  ===========  ===========
WNS (ps)               -153.0       -7.4
TNS (ps)               -4,333.0     -19.2
Failing endpoints      81           4
Cells                  54,180       48,564
Cell area (um2)        6,673.4      6,086.6
=====================  ===========  ===========

The worst path runs from ``u_ted/rh2_q[6]`` to the timing detector's low carry
and arrives at 891.6 ps against 884.2 ps required. Its tree ends at 536 ps, the
combining step takes 175 ps and the low adder 115 ps. The second path is the
LMS term select, whose select net drives about 140 loads.

Synthesis settings were compared on the same RTL before this change. Dropping
``-noabc`` gave -60.7 ps against -153.0 ps on the old RTL but -51.8 ps
against -7.4 ps on this one, and the stock adder map gave -1515.7 ps, because
it builds every carry-propagate adder as a ripple chain. The flow keeps
``-noabc`` and an empty adder map.

The placed slack is within the 5% bound (-47 ps) for a trial placement. The
four failing endpoints remain for the clock-tree stage, which repairs timing
against propagated clocks.
