Top with a functional hold stage after the scan pin match (top-10)
===================================================================

This run took the layout of run top-9 from its functional repair stage (whose
result was the same) through the shift-mode repair stage with a second round
of the scan pin fine steps, through a new functional hold stage (5_5), to GDS
and its views, and ran the whole sign-off on it (``signoff run
signoff/ptd_top.toml -j 8 --record``). The die is unchanged, 197.694 x
284.580 um. The flow is that of commit 71fc394.

The sign-off line::

   SIGNOFF OPEN ptd_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check passes, including slack (setup +18.1 ps, hold +10.2 ps over all
modes and corners), electrical, DRC, LVS, IR drop, the gate-level bench,
mutants and coverage; the figures were written to ``runs/signoff.csv``. One
goal stays open, so the top is not signed off::

   fail clock_skew_ns: 0.35513 (at most 0.08)

What changed and what it gained
-------------------------------

- Second round of the scan pin fine steps: the pin buffers of three
  partitions load the ring tree and had moved the fourth partition's ring pin
  by 6.2 ps (top-9). Before the stage's reroute the four partitions' ring pins
  now stand -1.9 to +1.0 ps from their core pins (-6.2 to -0.1 ps in top-9).
- Functional hold stage after the shift stage: it read -6.2 ps at
  ``u_sc3/ring_out_ready`` on the extracted wires, added 8 hold buffers and
  left +16.2 ps of hold and +17.8 ps of setup in the flow's own timing. At
  sign-off hold passes in every mode and corner.

What is still open
------------------

The clock skew goal, 355.1 ps against 80 ps over every tree and mode at the
top's own registers. In shift mode the ring tree's 120 top registers come
with the partitions' ``ring_clk`` pins, about 180 ps before the other trees'
top registers, which come with the partitions' internal registers, because the
ring tree is matched only at the partitions' pins. Next fix: balance the ring
tree's top registers against the partitions' internal ``ring_clk`` arrival
(the pins plus the partition's own 186.4 ps), as the core tree's top
registers are balanced against ``core_clk``.

The project's own checks
------------------------

Excerpts are in ``runs/top-10_own_checks.txt``; the routed picture in ``runs/ptd_top_routed.png`` is of this run.

- Rate switch: PASS, shortest phases at the rate mux output at full rate
  470.6 ps high and 470.6 ps low (SS, maximum delays).
- Flat timing: FAIL. Functional modes pass at both corners (setup +10.4 ps,
  hold +28.4 ps at SS and +8.4 ps at FF). Shift-mode hold misses by 7.0 ps at
  SS (2 endpoints, from the ``m_axis_tready`` port to
  ``u_packer/m_axis_tvalid`` and ``m_axis_tlast``) and by 5.8 ps at FF
  (33 endpoints; the worst reported run from the ``rx_sample`` ports to the
  partitions' input registers, the rest were not listed by the report). These
  start at input ports, whose budgets count from the register nearest the mean
  ``scan_clk`` arrival, which the partitions' registers set in the flat
  netlist and the top's registers in sign-off, where these paths pass. At SS
  the worst shift-mode hold path inside a partition has +9.1 ps; at FF the
  paths inside the partitions were not read one by one.
- Clock insertion: FAIL. ``core_clk`` 363.1 to 458.8 ps over 10,863 sinks,
  skew 95.7 ps, 148.7 ps derated with the shared path credited, against
  100 ps; ``host_clk`` 208.6 to 270.7 ps, skew 62.1 ps, 95.1 ps derated,
  against 80 ps.
- Scan flush of all five chains and the four-state reset: PASS.
- Utilization 37.0% against 52%: FAIL, as before; channels 6.12 um; SLVT
  17.9% of the top's cells.
