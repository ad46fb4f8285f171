Top with a drawn partition trunk (top-7)
========================================

This run took the top of RTL commit 59908fb, on the partition of run sc-6,
from the placement stages to GDS with the fixes that run top-6 called for. It
was judged from the flow's own reports and from OpenSTA sessions on its routed
database; the sign-off command was not run on it, and its figures are not in
``runs/signoff.csv``.

What changed against top-6
--------------------------

- The partitions' core clock pins were taken off the tree builder. In top-6 its
  trunk reached the four pins from 309.5 to 386.7 ps at SS (77 ps apart: one to
  four buffers, the wire buffers of the clock net repair among them), and the
  partitions' registers spread from 483.3 to 580.0 ps. The clock tree stage
  now draws the trunk: a root buffer in the middle channel, one buffer in each
  outer channel, and a leaf buffer for each pin one partition height away, so
  that every pin is three buffers and the same wire lengths from the test mux.
  On the placement estimate the four pins were 274.2 to 274.5 ps.
- Each SRAM clock buffer is fed from the tree net, among the six whose
  estimated arrival fits best, that clocks the pin nearest the mean arrival of
  its clock's registers. In top-6 the read clock pins came up to 70 ps after
  the host registers; on the estimate every SRAM clock pin was now within 27 ps
  of its registers' mean, most within 5 ps.
- The receive clock pin buffers are ``BUFx2_ASAP7_75t_SL``, whose falling delay
  exceeds its rising delay by 0.65 ps, against 0.61 ps that the rate mux's
  NAND gates take back (``report_dcalc`` on the routed top-6). ``BUFx4`` left
  3.7 ps and the 467.8 ps low phase of top-6.
- ``scan_clk`` joined the held inputs that the electrical repair frees, so its
  pin net is buffered like any other input.
- The functional repair stage runs first and repairs setup (15 ps margin) as
  well, and the shift-mode hold stage runs last.

What the run showed
-------------------

- The flow's final report read -13.2 ps of setup at the west sample inputs
  (``rx_sample3[0]`` into ``u_sc3``) and three slew misses at two ring output
  buffers (``ring_out_data[18]``, 422.1 ps) and ``scan_out[1]``.
- The setup miss came from the order in which the flow's repair stages read
  their inputs. The port budgets count from the register whose clock arrival
  is nearest the mean (``at_mean_arrival``), and the flow read the constraints
  before the extracted wires, so it chose that register without wires. Read in
  the order that sign-off uses, wires first, the same database gave +11.8 ps at
  the west samples and -5.5 ps at ``u_packer/skid_data_q[155]`` from
  ``m_axis_tready``. The same cause explains why the flow read +0.7 ps where
  sign-off read -6.1 ps at ``m_axis_tready`` in top-6.
- In the repair stage, with wires, the top's core registers stood at 394.7 ps
  and the partitions' at 388.5 ps (the trunk pins at 209.4 ps plus the
  partition's 179.1 ps), so the drawn trunk kept the levels balanced after
  routing. The trunk's routed wires on the upper layers were about 65 ps faster
  than the placement estimate, which counts them on M5.
- The shift-mode repair stage rerouted the ring outputs' nets and lengthened
  two of them past the slew limit; it did not repair slew.

Next fixes, taken into run top-8
--------------------------------

- The repair stages read the constraints after the extracted wires.
- The functional repair stage delays the partition trunk at its root when the
  top's registers are later than the partitions' by more than half a buffer
  on the extracted wires.
- The shift-mode repair stage repairs slew as well, with a hold margin of
  10 ps in place of 20, because its hold buffers on the west sample inputs
  cost their functional setup.
