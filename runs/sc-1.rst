Partition trial placement, first netlist
========================================

The first full-size netlist of ``ptd_sc`` (RTL commit 7c8d3bc) was taken
through synthesis, scan swap, floorplan, power grid, global placement, scan
stitching, repair and detailed placement. The run is legal and clean of
unconstrained endpoints, but setup misses by 262 ps in ``core_clk``.

The report stage printed::

   core 167.940 x 65.340 um, die 169.020 x 66.420 um
   utilization 61.3% (cells 6730.0 um2, macros 0.0 um2, over core 10973.2 um2 less partitions 0.0 um2)
   cells 56964, SLVT 15164 (26.6%)
   core_clk   wns   -262.2 ps  tns   -45347.5 ps  failing endpoints 325
   ring_clk   wns   -372.1 ps  tns     -372.1 ps  failing endpoints 1

The worst path runs from ``u_lms/single_multiplier.product_q[9]`` to
``u_lms/w2acc_q[5]`` and arrives at 1151.1 ps against 888.9 ps required. Stage
11 of the LMS held the sum of the gradient accumulator and the new term, the
variable step shift, the accumulate, the saturation and the fan-out of the next
estimate to the four replicas in the combiner. The replicas' own inputs failed
by up to 254 ps for the same reason. The ``ring_clk`` miss was a combinational
path from the ``ring_rst_n`` input to the ``ring_in_ready`` output through the
ring node's ready term.

Fix for the next run: move the gradient multiply into stage 9 and the term sum
and step shift into stage 10, so that stage 11 holds only the accumulate and
saturation, compute each replica's next value inside its own multiplier, and
drive ``ring_in_ready`` from a flop. None of this moves a loop delay or a result
bit, so the model and the vectors stay as they are.

Utilization came out at 61.3% against the specified 58%. The outline was sized
from the synthesized area and then grew by the scan swap and repair, as the
design review predicted. The next runs size the core from the area after these
steps.
