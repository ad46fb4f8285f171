Shift trees balanced at FF, small hold margin on the sample ports (top-19)
==========================================================================

This run took the top of run top-18 from its placed and routed stages (3_1
to 5_2, built with commit 75cac74) through the repair stages, finish, views
and GDS with commit d94215e, in a separate checkout and build folder. Against
run top-17 it adds:

- the top's clock ports undriven while its views are written;
- register moves of the shift stage only within a leaf cluster (10 sinks,
  20 um);
- the shift trees balanced at FF, with a delay step of 13 ps;
- shift-mode hold on the ``rx_sample`` port paths repaired to 5 ps in a
  round of its own, the 358 nets held out of the round at 20 ps.

Stage figures
-------------

From the stages' logs:

- 5_3: the same figures as run top-17 (setup +27.5 ps, hold +9.2 ps).
- 5_4: at FF the trees already met, except the ring tree::

     scan_trees: u_test_mux        571 registers, 354.6 to 394.6 ps, mean 372.7 ps
     scan_trees: u_host_test_mux  1027 registers, 363.8 to 391.6 ps, mean 372.1 ps
     scan_trees: u_ring_test_mux   124 registers, 293.4 to 313.5 ps, mean 304.2 ps

  After the ring leaves were delayed, the top's registers spanned 47.4 ps at
  FF and 101.5 ps at SS, where the host tree's mean stood at 647.3 ps
  against the core tree's 600.1 ps. Two registers moved (top-17: 63). Hold
  repair added 150 buffers at 20 ps and 59 at 5 ps (top-17: 815).
- 5_5: setup -48.0 ps on arrival, -33.2 ps after; finish: setup -35.6 ps,
  hold +11.7 ps.

Sign-off
--------

``signoff run signoff/ptd_top.toml -j 12 --record`` in that checkout
printed::

   FAIL  slack        73 of 75 items passed, 37 s
           fail setup/full/SS: -0.032883 ns (at least 0), m_axis_tready to u_packer/skid_data_q[164]$_DFFE_PP_/D; 33 of 4271 endpoints miss, by 0.4774 ns in all
           fail setup/half/SS: -0.032883 ns (at least 0), m_axis_tready to u_packer/skid_data_q[164]$_DFFE_PP_/D; 33 of 4271 endpoints miss, by 0.4774 ns in all
   FAIL  levels       0 of 1 items passed, 0 s
           fail ptd_sc: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  goals        4 of 5 items passed, 0 s
           fail clock_skew_ns: 0.10683 (at most 0.08)
   SIGNOFF FAIL ptd_top (not signed off): 26 passed; failed: slack, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Hold passed at +3.5 ps over every mode and corner, with the derated partition
views. The ``rx_sample`` ports met full-rate setup by +26.1 ps (read on
``final.odb`` with the slow views). The levels item failed because that
build folder held no sign-off of the partition; the power of 81.4 mW in its
figures counts only the top's own cells for the same reason.

Diagnosis
---------

Balanced at FF, the host tree comes 47 ps after the core tree at SS. The
``m_axis_tready`` paths are captured by the host tree's registers, so at SS
their shift-mode hold needed that much more delay, which the stage's margin of
20 ps turned into hold buffers that full-rate setup cannot afford (it stood at
+4.5 ps in run top-17). The same 47 ps set the clock skew of 106.8 ps in shift
mode at SS.

The trees meet at one corner only because the core tree's scan path is long
wire and the other trees' scan paths are delay buffers: 47 ps apart at SS when
met at FF, 33 to 37 ps apart at FF when met at SS.

Next fixes
----------

- Balance on the mean of the SS and FF arrivals, and hold ``m_axis_tready``
  to the small margin too (commit 15db095, run top-20).
- For trees that meet at both corners, feed the other test muxes' scan inputs
  from the end of the core mux's scan wire, or balance with wire instead of
  buffers, so that every scan path has the same share of wire.
