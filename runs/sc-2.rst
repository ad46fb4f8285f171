Partition placement after retiming the loops
============================================

RTL commit 29946d1 retimed the LMS update and the timing loop filter, and
replaced the plain multiplies by one Booth sum-of-products module. The
partition still matches the model bit for bit on every vector scenario.

The report stage printed::

   core 171.018 x 66.420 um, die 172.098 x 67.500 um
   utilization 58.7% (cells 6673.4 um2, macros 0.0 um2, over core 11359.0 um2 less partitions 0.0 um2)
   cells 54180, SLVT 17899 (33.0%)
   core_clk   wns   -153.0 ps  tns    -4333.0 ps  failing endpoints 81
   ring_clk   wns   3306.0 ps  tns        0.0 ps  failing endpoints 0

============================================  ==========  ==========
Worst path group                              sc-1 (ps)   sc-2 (ps)
============================================  ==========  ==========
LMS stage 11 into the estimate and replicas   -262.2      met
TED stage 11 into the loop filter             -171.8      -16.9
TED stage 10 dot products                     -141.6      -153.0
CPR stage 10 phase detector products          -37.5       -138.6
Combiner stage 5 products                     -24.7       -15.3
``ring_rst_n`` to ``ring_in_ready``           -372.1      met
============================================  ==========  ==========

The remaining misses are the stage-10 dot products of the timing and phase
detectors. On the worst path the Booth encoding and its fan-out take about
270 ps, the carry-save tree about 330 ps and the final 27-bit adder about
350 ps, because synthesis maps that adder almost as a ripple chain. The flow
synthesizes with ``-noabc`` and an empty adder map, which also doubles the cell
count against a synthesis through ABC.

Still open after this run: the placed slack is 106 ps short of the -47 ps
bound for a trial placement, and the cell count is above the 50,000 ceiling and
more than twice the estimate of 25,000. The SLVT share of 33.0% is within the
35% limit.
