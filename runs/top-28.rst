Column tree with the partition trunk delayed first (top-28)
===========================================================

This run took the top of run top-27 from its balance stage (4_2) through every
later stage, finish, views and GDS, with ``COLUMN_TREES=core_clk`` and
``BALANCE_TRUNK_DELAYS=1``: the balance stage puts one delay buffer on the
partition trunk before it balances the register tree against the partitions.
Run top-27 had shown that the sample ports' budgets were closed around the
trunk delay buffer that run top-26's slower register tree called for; with the
column tree's faster register tree the stage had delayed the register tree
instead.

Stage figures
-------------

From ``build/ptd_top/logs/4_2_balance.log`` (placement estimate, SS)::

   balance: a delay buffer on the partition trunk first
   balance: top registers 406.6 ps, partition registers 479.4 ps (pins + 179.1), difference 72.8 ps
   balance: top registers 462.6 ps, partition registers 477.2 ps (pins + 179.1), difference 14.6 ps
   balance: top registers 486.7 ps, partition registers 477.2 ps (pins + 179.1), difference -9.5 ps
   balance: 4 delay buffers

On the extracted wires the repair stage then found the top's registers later
and delayed the trunk once more (``balance: top registers 432.6 ps, partition
registers 408.0 ps, 1 trunk delay buffers``), as it had in run top-26. The trim
stage began with the top's registers 3.5 ps after the partitions' mean (2.7 ps
in run top-26, 7.7 ps in run top-27).

Sign-off
--------

``signoff run signoff/ptd_top.toml -j 8 --record`` printed::

   FAIL  slack        74 of 75 items passed, 64 s
           fail setup/full/SS: -0.001295 ns (at least 0), rx_sample1[9] to u_sc1/rx_sample[9]; 2 of 4271 endpoints miss, by 0.002559 ns in all
   PASS  drc          3 of 3 items passed, 1044 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL ptd_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===========  ===========  ===========
Figure                     top-26       top-27       top-28
=========================  ===========  ===========  ===========
Setup slack, worst (ps)    +4.7         -19.3        -1.3
Hold slack, worst (ps)     +1.5         +1.5         +2.6
Clock skew, goal 80 (ps)   61.9         92.5         72.0
Cell area (um2)            1,802.4      1,744.3      1,739.4
Power, workload (mW)       156.2        155.7        155.7
=========================  ===========  ===========  ===========

The two misses are ``rx_sample1[9]`` and ``rx_sample1[24]`` into ``u_sc1`` at
full rate, SS (-1.3 ps each). Over the 132 sample ports the mean setup slack
is +15.7 ps (+22.0 in run top-26, -0.8 in run top-27), and the mean
shift-mode hold slack at FF +8.0 ps.

The project's own checks
------------------------

Run on this top with the project's check scripts as committed
(``runs/top-28_own_checks.txt``):

- per-sink clock insertion passes: ``core_clk`` 439.2 to 474.9 ps from
  ``rx_clk_f``, 99.3 ps credited against 100 ps (the top's 579 sinks 450.6 to
  474.9 ps, each partition 16.7 ps); ``host_clk`` 68.7 ps against 80 ps;
- flat timing fails by little: full rate SS setup -1.0 ps at
  ``rx_sample1[9]`` (2 endpoints), and shift mode FF hold -3.1 ps at one
  endpoint on a path that crosses no partition boundary (crossing paths
  +1.7 ps at least); that path was not traced;
- scan flush, four-state check and the rate-switch netlist simulation pass
  (shortest ``core_clk`` phase at the rate mux output 470.5 ps at full rate);
  utilization 37.7%.

Decision
--------

Not kept: sign-off fails by 1.3 ps. The flow keeps building run top-26's top
by default. This top is the nearest to closing every item so far. The two
missing ports keep 13.9 and 14.1 ps of shift-mode hold slack at FF, and each
path has three ``BUFx2_ASAP7_75t_R`` hold buffers of 28 to 32 ps at SS, so a
last repair stage on the routed database that gives one of them the SLVT
master of the same footprint would give both their 1.3 ps; the flat
shift-mode hold endpoint needs its 3.1 ps as well. With those, only the
utilization would stay open. That stage was not written in this run.
