Derated partition views and the scan clock on clock layers (top-17)
====================================================================

This run rebuilt the partition's views and the top from its synthesis with
commits 7187f80 and 74c915f, on the partition of run sc-6 (unchanged, rebuilt
in run top-15). It was stopped after the views, without sign-off, because the
flow's own timing showed the failure below.

What changed
------------

- The partition's timing views carry the 5% OCV on their setup and hold
  values, and its clock ports are timed at 40 ps (``core_clk``) and 15 ps
  (``ring_clk``). ``write_timing_model`` had written the same view with and
  without the constraints' derates.
- The scan balance stage marks the nets from the ``scan_clk`` pin to the test
  muxes as clock nets. In run top-15 the router had laid 100 um of
  ``u_clock/net2356`` on M2 (4.8 kOhm, 19.6 fF).

The view stage's log at FF::

   view: clock port core_clk at a transition of 40 ps
   view: clock port ring_clk at a transition of 15 ps
   view: core_rst_n ring_clk hold_rising rise left at 18.00500 ps: the constraints time no such path
   view: core_rst_n ring_clk setup_rising rise left at 0.19173 ps: a path delay exception bounds it
   view: 288 of 292 setup and hold values timed again without derates equal the written view, and take their derated values

The fast view's hold time at ``rx_sample[22]`` (data falling) went from
63.3 ps to 75.8 ps; the flat netlist needs 76.5 ps (run top-15). The stage's
check was seen to fail on a bad input: given the view of run top-15, written
at an ideal clock edge, in a session with ``core_clk`` at 40 ps, it printed
``view: FAIL 288 of 292 setup and hold values could not be timed again as
written`` and exited with status 1.

After the scan balance stage the guides of ``u_clock/net2356`` lie on M4 to
M7.

Stage figures
-------------

From the stages' logs (the flow's own timing, both corners loaded):

===========================  ===========  ===========
Stage, figure                top-15       top-17
===========================  ===========  ===========
5_3 after, setup (ps)        +24.5        +27.5
5_3 after, hold (ps)         +4.3         +9.2
5_4 before, shift hold (ps)  -44.9        -9.1
5_4 register moves           9            63
5_5 before, setup (ps)       +12.9        -90.7
finish, setup (ps)           +18.7        -93.7
finish, hold (ps)            +12.1        +6.4
===========================  ===========  ===========

The worst setup path after finish, read on ``final.odb`` with the slow views
and the full-rate constraints, runs from ``rx_sample1[24]`` to ``u_sc1``
(-89.3 ps). It passes seven hold buffers, where run top-15 had two to three.

Diagnosis
---------

Two faults of the shift repair stage (5_4) produced this.

- It hung 54 ``u_align0`` registers on ``net2417``, the net of the long-wire
  buffer ``wire2418`` about 44 um from their leaf buffers, one move at a time.
  Each move was judged on wires extracted before it, at 581 ps against 626 ps
  before. On the finished layout the ``u_align`` registers reach 673.8 ps at
  SS in shift mode. The same tree clocks them in the functional modes.
- The derated views raised the shift-mode hold requirement at the
  ``rx_sample`` ports by about 12 ps, and the stage repaired them to its
  margin of 20 ps. Every ps of hold delay there costs about 1.7 ps of
  functional setup at SS.

The scan clock on the clock layers did not remove the corner difference
between the trees. Mean ``scan_clk`` arrival of the top's registers in shift
mode, read on ``final.odb`` with the views:

==========================  =========  =========  =========  =========
Registers                   top-15 SS  top-15 FF  top-17 SS  top-17 FF
==========================  =========  =========  =========  =========
``u_align`` (core_clk)      578.4      356.8      595.4      371.4
``u_packer`` (host_clk)     558.0      320.1      594.1      338.5
==========================  =========  =========  =========  =========

The stage balances the trees at SS. At FF the host tree, whose scan chain is
buffers, comes 33 to 37 ps before the core tree, whose scan path runs through
the long trunk wires. The 911 ``u_packer`` registers set the mean arrival from
which the shift-mode port budgets count, so the ``rx_sample`` hold
requirement grows at FF.

Next fixes
----------

- Move a late register only onto a net that stays within a leaf cluster of
  the tree builder, at most 10 sinks and within 20 um of the driver
  (commit 0028746).
- Balance the shift trees at FF, and repair the ``rx_sample`` paths in the
  shift stage only to a margin of 5 ps (commit d94215e).
- Leave the top's clock ports undriven while its views are written, as the
  partition's are (commit 75cac74).

Not run
-------

Sign-off, the project's own checks and flat timing were not run on this
layout. Run top-18 started from commit 75cac74 and was stopped in its first
repair stage on the routed top, so that run top-19 could take its placed and
routed stages.
