Top with repair stages on sign-off's port references (top-8)
============================================================

This run took the design of run top-7 through the same clock tree, placement
and routing stages (rerun from the same inputs, because a script that they read
gained a procedure that only the repair stage calls) and through the two repair
stages again, with the fixes that top-7 called for, to GDS and its
views, and ran the whole sign-off on it (``signoff run signoff/ptd_top.toml -j 4
--record``). The die is unchanged, 197.694 x 284.580 um.

The sign-off line::

   SIGNOFF FAIL ptd_top (not signed off): 26 passed; failed: slack, electrical; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The 'failed' electrical check failed only on the pending rows of top-6 for the
``scan_clk`` pin net's slew, which no longer fails, and the shift-mode hold rows
of top-6 were empty in the same way; those rows are removed. DRC judged no
violation, LVS, routing and IR drop (1.35%) pass, and the figures were written
to ``runs/signoff.csv``.

What still fails
----------------

::

   fail setup/full/SS: -0.003589 ns (at least 0), m_axis_tready to u_packer/skid_data_q[155]$_DFFE_PP_/D; 3 of 4271 endpoints miss, by 0.006254 ns in all
   fail clock_skew_ns: 0.13725 (at most 0.08)

=====================================  ================================================================
Failure                                Cause and next fix
=====================================  ================================================================
Setup at ``m_axis_tready``, 3.6 ps     The functional repair stage left +15.6 ps there; the shift-mode
                                       stage after it reroutes every net and adds hold buffers that it
                                       times against ``scan_clk`` only. Let the shift-mode stage keep a
                                       setup margin on the functional paths, or repair setup once more
                                       after it.
Clock skew goal, 137.3 ps              In ``full`` the top's core registers spread from 407.8 to
                                       490.9 ps at SS: the tree builder's leaves in the logic column,
                                       one-buffer leaf delays of 20 ps where the extracted arrival was
                                       short by 17 to 21 ps, and one SRAM write clock pin at 480.7 ps.
                                       In ``shift`` the five trees' top registers are not balanced
                                       against each other.
=====================================  ================================================================

What the fixes gained
---------------------

- The four partitions' registers now lie within 397.5 to 415.5 ps of
  ``rx_clk_f`` (483.3 to 580.0 ps in top-6), and ``core_clk`` insertion over all
  10,863 sinks is 490.9 ps, within its 600 ps; skew fell from 153.6 to 93.4 ps
  nominal (154.4 ps derated, against 100 ps).
- ``host_clk`` skew is 78.7 ps nominal (113.3 ps derated, against 80 ps); the
  SRAM read clock pins lie within 212.5 to 247.1 ps, among the host registers.
- Setup at the west samples and at ``m_axis_tready``, which the flow had read
  on other port references than sign-off, now agrees with sign-off within
  2 ps (flat timing -3.8 ps, sign-off -3.6 ps).
- The ``scan_clk`` pin net and the ring outputs meet the slew limit, and
  shift-mode hold passes at every corner (hold +5.0 ps over all modes).

The project's own checks
------------------------

Excerpts are in ``runs/top-8_own_checks.txt``. The scan flush of all five
chains and the four-state reset pass; utilization is 37.3% against 52%.

Flat timing fails. The partitions' internal ``ring_clk`` to ``core_clk``
exceptions are now applied to their registers and clock gates in the flat
run, which removed the 634.9 ps of top-6. What remains is real: in ``shift``
mode the scan clock reaches ``u_sc0``'s ``ring_clk`` pin at 748.2 ps and its
``core_clk`` pin at 378.4 ps, so hold from the partitions' core registers to
their ring registers misses by up to 301.5 ps at SS and 168.3 ps at FF
(77 and 73 endpoints). The partition was signed off with both pins clocked
together, and the top's sign-off does not see these paths, which lie inside
the partition's timing views. The scan clock balance stage delays each tree's
``scan_clk`` until the tree's mean arrival meets the core tree's, and the ring
tree's mean is dominated by its 120 top registers, which the ring pins' tree
clocks at the pins' own time. Next fix: balance the partition ring pins
against the partition core pins, and the top's own registers of each tree
against the core tree's top registers, each on its own delay chain.

The rate-switch simulation finds 469.9 ps high phases at the mux output, where
top-6 had 467.8 ps low phases: the new pin buffer took back 0.7 ps more than
the 0.6 ps window, as chosen on the wires of top-6. Next fix: choose the pin
buffer by ``report_dcalc`` on the extracted wires of the routed top, in a
repair stage. Its SDF now annotates, with the wire delays into single bits of
the models' vector ports left out (2,358, the longest 85.2 ps), as
``tb/README.rst`` records.
