Core clock's upper tree drawn in the logic column (top-27)
==========================================================

This run took the top of run top-26 from its clock tree stage (4_1) through
every later stage, finish, views and GDS, with ``COLUMN_TREES=core_clk``
(commit b2c25fb). The
clock tree stage keeps the tree builder's ``core_clk`` leaf buffers and
replaces its upper levels with a binary tree drawn in the 12 um logic column
(``flow/scripts/cts_top.tcl``, ``column_tree``): a root at the middle of the
leaves' span, three levels, each node at the middle of the span it drives,
and registers more than 25 um from their leaf buffer, or hung on an upper net,
moved to the nearest leaf buffer.

Why
---

In run top-26 every upper ``core_clk`` buffer of the tree builder stood in the
middle channel at x = 113 to 138 um, 40 to 70 um west of the column that holds
the top's registers (``clkbuf_1_*`` and ``clkbuf_3_*`` in
``4_1_cts.odb``), and each branch reached the column through two to four
long-wire buffers. The tree builder's log gives the cause: two leaves in the
channel widen the sink region to x = 159.7 um, so the tree's centre falls at
about 173 um, inside the partitions (which end at 176.2 um), and the buffers
were moved off them into the channel. ``host_clk``, with no sinks in the
channel, has its upper tree in the column.

Stage figures
-------------

From ``build/ptd_top/logs/4_1_cts.log``::

   cts: core_clk's upper tree rebuilt over 57 leaf buffers at x 182.6 um, y 13.1 to 263.4 um, 3 levels
   cts: clkcolumn_3_4_core_clk at y 153.9 um drives 7 leaf buffers
   cts: clkcolumn_3_5_core_clk at y 185.2 um drives 13 leaf buffers

32 registers moved to a nearer leaf buffer, among them ``write_state_q[3]``,
``_601_`` and ``_602_`` (about 90 um from their leaf, behind two long-wire
buffers) and ``u_pause_sync`` (about 60 um). In the placement estimate after the balance
stage, at SS in ``full`` mode, the top's ``core_clk`` registers read
(scratch session on ``4_2_balance.odb``):

=========================  ===========  ===========
Arrival (ps)               top-26       top-27
=========================  ===========  ===========
earliest                   387.1        437.3
5th percentile             414.5        438.2
median                     452.7        444.4
95th percentile            493.1        455.5
latest                     506.7        457.9
=========================  ===========  ===========

A four-level version of the same tree (scratch, not kept) read 440.7 to
464.9 ps. The faster register tree made the balance stage delay the register
tree's root by one buffer (``balance: top registers 412.8 ps, partition
registers 453.4 ps``), where in run top-26 the repair stage had delayed the
partition trunk (``clkdelay_trunk_0``).

Sign-off
--------

``signoff run signoff/ptd_top.toml -j 8 --record`` printed::

   FAIL  slack        74 of 75 items passed, 69 s
           fail setup/full/SS: -0.019312 ns (at least 0), rx_sample1[21] to u_sc1/rx_sample[21]; 74 of 4271 endpoints miss, by 0.5895 ns in all
   FAIL  goals        4 of 5 items passed, 0 s
           fail clock_skew_ns: 0.092504 (at most 0.08)
   SIGNOFF FAIL ptd_top (not signed off): 27 passed; failed: slack, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every other group passed, DRC and LVS among them. The clock skew figure comes
from shift mode at SS, where ``scan_clk`` reaches ``u_regs/u_cut_sync`` at
679.5 ps and ``u_clock/sel_half`` at 772.0 ps; the four ``scan_clk`` tree
groups read, as mean arrivals in the sign-off's own sink list:

========================  ===========  ===========
shift, SS (ps)            top-26       top-27
========================  ===========  ===========
core tree and the rest    705.8        733.4
host tree                 695.0        722.6
ring tree                 714.1        697.5
rate mux flops            700.0        718.9
========================  ===========  ===========

The setup misses are all 74 sample ports into the partitions at full rate, SS
(the 132 sample ports' mean setup slack fell from +22.0 to -0.8 ps, their
mean shift-mode hold slack at FF stayed at 7 to 8 ps). Read from the worst
paths: the partitions' clock pins come 22.9 ps earlier at SS without the
trunk's delay buffer, while the ports' reference register comes 16.8 ps
earlier; in shift mode at FF the pins moved 7 ps later against their
reference (a ``u_packer`` register), so the last repair stage added about as
much hold delay on these ports as before, and that delay costs about 2.4 ps of
setup at SS for each ps at FF.

The project's own checks
------------------------

Run on this top with the project's check scripts as committed:

- per-sink clock insertion: ``core_clk`` passes, 390.2 to 428.7 ps from
  ``rx_clk_f``, 96.2 ps credited against 100 ps (106.7 ps in run top-26); the
  top's 579 sinks span 409.9 to 428.7 ps and each partition's 16.7 ps.
  ``host_clk`` passes, 65.9 ps against 80 ps (71.8 ps in run top-26);
- flat timing fails: full rate SS setup -17.9 ps at ``rx_sample1[21]``, and
  shift mode FF hold -22.0 ps over 8 endpoints on a path that crosses no
  partition boundary (crossing paths +0.8 ps at least); that path was not
  traced;
- scan flush and four-state check pass; utilization 37.7%;
- the rate-switch netlist simulation passes (7 frames whole, 2 cut at the
  switches, 1,520 beats checked).

Decision
--------

Not kept. The column tree closes the per-sink ``core_clk`` skew that run
top-26 left open, but with it the sample ports lose their setup and the
shift-mode skew its margin, because the port budgets and the shift-mode
balance were closed around the partition trunk's delay buffer that the slower
tree of run top-26 called for. The tree stays in the flow behind
``COLUMN_TREES`` (empty by default), so that ``make`` keeps building run
top-26's top. A next attempt needs the balance stage to keep the partition
trunk's delay with the faster register tree, and the shift-mode scan balance
judged again; whether the sample ports' window then opens was not tried.
