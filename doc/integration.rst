Dacite-PTD integration
======================

Dacite-PTD is delivered as the hard block ``ptd_top``, built in ASAP7 for a
1.0625 GHz core clock. It holds four copies (``u_sc0`` to ``u_sc3``) of the
hardened subcarrier partition ``ptd_sc`` on its west side, eight
``fakeregfile_128x64`` SRAMs on its east side, and between them the rate mux,
the reset control, the alignment writers, the readout and the 256-bit
AXI4-Stream packer. The register maps, the ring packet and the stream rules
are given in the Dacite-PTD interface, and the clocking and reset behaviour in
the Dacite-PTD specification.

Hand-off files
--------------

``make route-sc views-sc route-top views-top`` builds both levels from the
committed sources. The partition comes first, because the top reads its
abstract and timing views. Every result is written to ``build/`` (variable
``BUILD``), one folder a level.

================================== ============= =================================================
File                               Target        Content
================================== ============= =================================================
``build/ptd_top/final.gds``        ``route-top`` layout, streamed by KLayout from ``final.def``
                                                 with the kit's cells and ``build/ptd_sc/final.gds``
``build/ptd_top/final.def``        ``route-top`` placed and routed design with fill
``build/ptd_top/final.v``          ``route-top`` netlist without tap, filler and decap cells
``build/ptd_top/final.spef``       ``route-top`` parasitics extracted from the routed design
``build/ptd_top/scan_chains.txt``  ``route-top`` order of every scan chain, flop by flop
``build/ptd_top/ptd_top.lef``      ``views-top`` abstract
``build/ptd_top/ptd_top_slow.lib`` ``views-top`` timing view at SS, likewise ``_typical`` (TT)
                                                 and ``_fast`` (FF)
``constraints/ptd_top_full.sdc``   none          full-rate mode, likewise ``_half`` and ``_shift``,
                                                 each sourcing ``ptd_top_common.sdc``
``build/ptd_sc/...``               ``route-sc``, the same files for the partition
                                   ``views-sc``
``constraints/ptd_sc_full.sdc``    none          partition modes, likewise ``_half`` and
                                                 ``_shift``, sourcing ``ptd_sc_common.sdc``
================================== ============= =================================================

Each timing view is written in its own OpenROAD session on ``final.spef``
with the full-rate constraints, from the kit's cell libraries of its corner,
the SRAM view and, at the top, the partition's view of the same corner. The
constraints source ``/opt/signoff/sdc.tcl``, which comes with the
installed ``signoff`` command and defines ``at_mean_arrival``, so you need it
to read them.

Ports
-----

The receive ports stand on the west edge. ``rx_sample<k>`` feeds ``u_sc<k>``,
and ``ted_error<k>`` comes from it.

================= === ===== ========== ==========================================
Port              Dir Width Clock      Purpose
================= === ===== ========== ==========================================
``rx_clk_f``      in  1     clock      full-rate receive clock
``rx_clk_h``      in  1     clock      half-rate receive clock
``rx_rst_n``      in  1     async      receive reset, active low
``rx_sample0..3`` in  33    core_clk   two I/Q samples and the frame marker
``ted_error0..3`` out 10    core_clk   timing error to the demux's interpolator
================= === ===== ========== ==========================================

The host stream stands on the east edge.

================= === ===== ========== ==========================================
Port              Dir Width Clock      Purpose
================= === ===== ========== ==========================================
``host_clk``      in  1     clock      stream clock
``host_rst_n``    in  1     async      host reset, active low
``m_axis_tdata``  out 256   host_clk   soft symbols
``m_axis_tvalid`` out 1     host_clk   beat valid
``m_axis_tready`` in  1     host_clk   beat accepted
``m_axis_tlast``  out 1     host_clk   last beat of a frame
``m_axis_tuser``  out 2     host_clk   [0] first beat of a frame, [1] bad frame
================= === ===== ========== ==========================================

The register ring and the test ports stand on the north edge.

================== === ===== ========== =========================================
Port               Dir Width Clock      Purpose
================== === ===== ========== =========================================
``ring_clk``       in  1     clock      register ring clock
``ring_rst_n``     in  1     async      ring reset, active low
``ring_in_valid``  in  1     ring_clk   packet into the ring
``ring_in_data``   in  28    ring_clk   packet into the ring
``ring_in_ready``  out 1     ring_clk   the top node takes the packet
``ring_out_valid`` out 1     ring_clk   packet leaving the ring
``ring_out_data``  out 28    ring_clk   packet leaving the ring
``ring_out_ready`` in  1     ring_clk   the receiver takes the packet
``scan_clk``       in  1     clock      shift clock of every register
``test_mode``      in  1     static     selects ``scan_clk`` at the test muxes
``scan_en``        in  1     static     shift enable of every scan flop
``scan_in``        in  5     per chain  scan chain inputs
``scan_out``       out 5     per chain  scan chain outputs
================== === ===== ========== =========================================

Clocks and modes
----------------

The constraints define three modes. ``core_clk`` is a generated clock at the
output of the rate mux (``u_clock/u_rate_mux/u_merge/Y``), taken from
``rx_clk_f`` in full mode and from ``rx_clk_h`` in half mode. Hold uncertainty
is 8 ps on every clock, and every mode applies 5% OCV (0.95 early, 1.05 late)
on cells and nets.

============ =========== =================== ===================================
Clock        Period (ps) Setup uncertainty   Defined in
============ =========== =================== ===================================
``rx_clk_f`` 941.2       28.3 ps             every mode
``rx_clk_h`` 1882.4      56.5 ps             every mode; rises with every second
                                             rising edge of ``rx_clk_f``, at most
                                             189.2 ps late or 258.1 ps early at
                                             the pins (run top-36)
``core_clk`` 941.2       28.3 ps             full, from ``rx_clk_f``
``core_clk`` 1882.4      56.5 ps             half, from ``rx_clk_h``
``host_clk`` 1176.5      35.3 ps             every mode
``ring_clk`` 8000        240 ps              every mode
``scan_clk`` 8000        240 ps              shift
============ =========== =================== ===================================

Both receive clocks must run in every mode, because the rate mux keeps
control flops on each. ``rx_clk_h`` is divided from ``rx_clk_f`` by the demux's
PHY. Every signal between the two clocks changes on a falling edge of one and is
taken on a rising edge of the other, or the other way round, and the
constraints time these paths with both clocks rising at 0. The skew of
``rx_clk_h`` in the table is therefore the least setup slack at SS of those
paths, with the clock uncertainty and OCV of the constraints: from ``rx_clk_h``
to ``rx_clk_f`` for ``rx_clk_h`` late, the other way for it early, as
``scripts/flat_timing.sh`` prints them for each mode and corner. Within that
skew the rate switch's pauses are exact, and ``+test=ratecarrier`` checks them
with ``rx_clk_h`` 15 ps early and late. The rate is chosen with the ``RATE`` register (the
Dacite-PTD interface, section Top registers). Each mode holds the test inputs
by case analysis, so they must stand at these values on the chip:

======= ============= =========== ================== ===========================
Mode    ``test_mode`` ``scan_en`` ``scan_clk``       Clock of the core registers
======= ============= =========== ================== ===========================
full    0             0           held low           ``rx_clk_f`` by the rate mux
half    0             0           held low           ``rx_clk_h`` by the rate mux
shift   1             1           8 ns               ``scan_clk`` by the test mux
======= ============= =========== ================== ===========================

In shift mode every register shifts on ``scan_clk`` and the synchronized
resets are held released. Capture is not timed by the constraints. Each scan
chain serves one functional clock domain and is timed against that clock in
the full and half modes:

===== ============ ================================================================
Bit   Clock        Flops
===== ============ ================================================================
0     ``core_clk`` the top's flops behind the rate mux (writers, synchronizers)
                   and the core chain of each partition
1     ``host_clk`` the top's ``host_clk`` flops (readout, packer)
2     ``ring_clk`` the top's ``ring_clk`` flops (ring node, registers) and the
                   ring chain of each partition
3     ``rx_clk_f`` the top's ``rx_clk_f`` flops (rate mux control)
4     ``rx_clk_h`` the top's ``rx_clk_h`` flops (rate mux control)
===== ============ ================================================================

In run sc-6 the partition's core chain held 2,571 flops and its ring chain 85.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's own
registers, with the partitions taken as macros. The constraints pick the
register nearest that mean as the reference, so the clock insertion delay
inside the block cancels. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output carries 4.0 fF. Minimum delays are 0 ps unless stated.

================================= ========== ============================ ================
Port                              Reference  Max delay, full (half)       Shift
================================= ========== ============================ ================
``rx_sample*``                    core_clk   612 ps (1224 ps), min 40 ps  4000 ps, min
                                                                          4000 ps
``ted_error*``                    core_clk   423.5 ps (847.1 ps)          4000 ps
``m_axis_tready``                 host_clk   588.3 ps                     4000 ps, min
                                                                          4000 ps
other ``m_axis_*``                host_clk   588.3 ps                     4000 ps
``ring_in_valid``,                ring_clk   3200 ps                      4000 ps, min
``ring_in_data``,                                                         4000 ps
``ring_out_ready``
``ring_in_ready``, ``ring_out_*`` ring_clk   3200 ps                      3200 ps
``scan_in[k]``                    chain k    40% of the chain's period    4000 ps
``scan_out[k]``                   chain k    40% of the chain's period    3200 ps
================================= ========== ============================ ================

In shift mode every port is timed against ``scan_clk`` (8 ns). The tester must
hold the functional data inputs, ``rx_sample*``, ``m_axis_tready``,
``ring_in_valid``, ``ring_in_data`` and ``ring_out_ready``, still while it
shifts: they may change no earlier than half the scan period after a
``scan_clk`` edge, and in practice change only between patterns, while
``scan_en`` is 0. Their only endpoints in this mode are the data inputs of
scan flops, which ``scan_en`` deselects, but the kit's Liberty times those
inputs through an arc that does not depend on the scan enable, so a tester that
moves them right after an edge can break hold there. ``scan_in[k]`` may change
at once after an edge (Dacite-PTD interface, section Scan). The resets are
asynchronous and carry no hold check. Their release is bounded by
``set_max_delay`` to 941.2 ps for ``rx_rst_n`` and ``ring_rst_n`` and to
1176.5 ps for ``host_rst_n``. Minimum assertion lengths are given in the
Dacite-PTD specification, section Resets.

Floorplan, pins and power
-------------------------

=========== ==================== =========== ============== ===============
Level       Die (um)             Core margin Signal routing Supply pins
=========== ==================== =========== ============== ===============
``ptd_top`` 193.860 x 274.320    1.08 um     M2 to M7       M7 straps
``ptd_sc``  168.156 x 65.880     0.54 um     M2 to M5       M5 straps
=========== ==================== =========== ============== ===============

The partitions stand 2.95 um in from the top's west core edge, ``u_sc0`` at
the north, with 2.664 um channels between them. The SRAMs stand in one column
flush with the east edge. The top has no pins on its south edge.

======= ====================================================== ======== ======
Edge    Ports                                                  Layers   Pins
======= ====================================================== ======== ======
west    ``rx_sample<k>`` and ``ted_error<k>`` beside           M6       175
        ``u_sc<k>``, the receive clocks and ``rx_rst_n`` at
        the channel between ``u_sc1`` and ``u_sc2``
east    ``host_clk``, ``host_rst_n`` and ``m_axis_*`` on 80 um M6       263
        around the middle channel
north   ``ring_*``, ``scan_*`` and ``test_mode``               M5, M7   75
======= ====================================================== ======== ======

The top's grid has rails on M1 and M2 and straps on M5 (0.12 um every
2.976 um), M6 (0.288 um every 5.273 um, a pair centred in each channel) and
M7 (pairs of 0.544 um every 10.8 um). Its ``VDD`` and ``VSS`` pins are the M7 straps, to which your grid
must connect. The partitions' supply pins are their M5 straps, which the top
reaches from M6. Of the 3% static IR drop a rail, the top has 2.0% from its
pins to the partitions' supply pins and the partition 1.0% (1.35% and 0.122%
in runs top-33 and sc-8).

Hand-off folder
---------------

``make handoff`` runs ``scripts/handoff.sh``, which collects both levels from
``build/`` into ``build/handoff`` once they are built, writes the top's
per-mode timing views and checks them against the routed top. It stops with
an error if any input is missing. ``MANIFEST.csv`` lists every file with its
level, kind, corner, mode, the target or script that made it and its SHA-256
sum, so that you can check each file that you receive.

====================================== =================================================
File in ``ptd_top/``                   Content
====================================== =================================================
``ptd_top.gds``                        layout with ``ptd_sc.gds`` merged, SRAM cells empty
``ptd_top.lef``                        abstract
``ptd_top.v``                          netlist without tap, filler and decap cells
``ptd_top_slow.lib``                   timing view at SS from the full-rate constraints,
                                       likewise ``_typical`` (TT) and ``_fast`` (FF)
``ptd_top_full_slow.lib``              per-mode view at SS for full rate, likewise
                                       ``_typical``, ``_fast`` and ``ptd_top_half_*.lib``
``ptd_top_slow.spef``                  parasitics, likewise ``_typical`` and ``_fast``
``ptd_top_full.sdc``                   constraints of full mode, likewise ``_half`` and
                                       ``_shift``, with ``ptd_top_common.sdc``
``ptd_top_full_view.sdc``              constraints of the per-mode views, likewise ``_half``
====================================== =================================================

The folder ``ptd_sc/`` holds the same files for the partition, without
per-mode views. The folder ``checks/`` holds the comparison of the per-mode
views with the top's own timing, the partition's arcs in each mode and the
SRAM cells of the top's GDS. The kit has one set of RC extraction rules, so
the three SPEF files of a level are one extraction under three corner names,
and the corners differ only in their cell libraries.

Per-mode views
~~~~~~~~~~~~~~

Read ``ptd_top_full_<corner>.lib`` for a chip that runs at full rate and
``ptd_top_half_<corner>.lib`` for half rate, one view for each corner. In a
per-mode view each ``rx_sample`` pin has a setup and a hold arc against the
rising edge of the receive clock at its own pin, ``rx_clk_f`` at full rate and
``rx_clk_h`` at half rate. The arcs are the requirement at the sample pin.
They carry the 5% OCV inside the block, leave out clock uncertainty, which
your constraints add, and hold for the transition that a
``BUFx4_ASAP7_75t_R`` gives the pin. Each ``ted_error`` pin has an arc from
the same clock pin with its latest change, as a table of its load. The other
arcs are those of ``ptd_top_<corner>.lib``.

The table gives the worst pin on the routed top of run top-33 in ps from the
receive clock edge at its pin, with 5% OCV and without uncertainty
(``checks/view_timing.txt``). The views agree with it within 0.3 ps. A
negative setup value lets the data arrive after the edge, so at full rate and
SS a sample must be stable at its pin from 260.5 ps to 403.6 ps after each
rising edge of ``rx_clk_f``.

====== ====== ============ =========== ===================== =======================
Mode   Corner Sample setup Sample hold Timing error, latest  Timing error, earliest
====== ====== ============ =========== ===================== =======================
full   SS     -260.5       403.6       631.5                 529.4
full   TT     -201.3       303.8       455.5                 385.0
full   FF     -165.5       246.4       357.2                 302.9
half   SS     -267.7       416.4       644.3                 536.6
half   TT     -205.6       311.6       463.3                 389.4
half   FF     -167.6       250.7       361.5                 304.9
====== ====== ============ =========== ===================== =======================

A view holds only the latest change of ``ted_error``, so use the earliest
figures of the table for hold at the registers that take it. The partition's
views are written with the full-rate constraints. Its arcs are the same at
half rate, and in shift mode only its ``core_rst_n`` arcs differ, which the
top holds at 1 while it shifts.

SRAM layout
~~~~~~~~~~~

The eight ``fakeregfile_128x64`` cells in the top's GDS are empty, because the
kit has no layout for them. Over their footprints the GDS holds only the top's
own shapes: the M4 wire ends at each SRAM's west edge, the V4 vias from the
top's M5 straps down to the SRAM's M4 supply rails and the M5 to M7 routing
that crosses the SRAMs (``checks/sram_gds.txt``). The project's DRC therefore
checked the top's shapes there but not their spacing to the SRAM's pins,
rails and obstructions, and the LVS cannot show that the top's wires and
supply vias reach the SRAM pins, which rests on the routed database and the
SRAM's LEF. Merge the SRAM layout into these cells before you run DRC and LVS
on the chip.

Limits of the views
-------------------

The Liberty views of ``ptd_top`` are written by ``write_timing_model`` in
``flow/scripts/abstract.tcl``, which relates every arc to a clock port. The
``rx_sample*`` and ``ted_error*`` ports are timed against ``core_clk``, which is
generated inside the block, so the views hold no setup or hold arc on the
samples and no output arc on the timing error. In the views of run
top-20, none of the 132 ``rx_sample`` pins and 40 ``ted_error`` pins has a
``timing()`` group at any corner. ``scan_in[0]`` and ``scan_out[0]``,
on the ``core_clk`` chain, have no arcs either, nor have the held inputs
``scan_clk``, ``scan_en`` and ``test_mode``, and the reset inputs have setup
arcs only. The per-mode views of the hand-off folder add the sample and
timing error arcs, or you can time these ports on ``final.v`` with
``final.spef`` and the mode's constraints, as the project's flat timing
(``scripts/flat_timing.sh``) does. The views are written from the full-rate
constraints alone, so the half-rate and shift budgets are not in them.

The top's views are written with its clock ports undriven and at an ideal
edge, because the chip's clock drivers are not known here and
``write_timing_model`` would count a driver into every arc. The partition's
views are written with the clock ports at the transition that the top
delivers to them, 40 ps on ``core_clk`` and 15 ps on ``ring_clk``
(``VIEW_CLOCK_TRANSITION_ptd_sc`` in the ``Makefile``). In run top-15 the top gave the ``core_clk`` pins 35.3 to
39.0 ps at FF and 39.5 to 41.6 ps at SS, and the ``ring_clk`` pins 5.8 to
24.3 ps. The setup and hold values of those views carry the 5% OCV inside
the partition, and their setup values hold only while the clock pin slew
stays near 40 ps.

The SRAMs have a typical view only, which stands at every corner with a 10%
derate instead of 5%. Every figure that rests on them is an estimate, among
them the SRAM read path, the SRAM power and the top's IR drop. The stream
step merges no layout for ``fakeregfile_128x64`` and lets its cells stay empty
(``GDS_ALLOW_EMPTY`` in the ``Makefile``), so the SRAM layout must be merged
into ``final.gds`` before the chip's own physical checks.

Sign-off
--------

The sign-off configurations are ``signoff/ptd_sc.toml`` and
``signoff/ptd_top.toml``, with their locked limits in the ``*.limits.toml``
files beside them. The top's configuration reads the partition's views from
``build/ptd_sc``. ``make signoff`` rebuilds both levels, runs both
configurations and then the project's own checks. The partition gives
SIGNOFF PASS (run sc-11), and so does the top (run top-36), with +10.3 ps of
setup and +6.5 ps of hold. Items that are still open, with their figures, are
listed in ``signoff/pending`` whenever there are any; on run top-36 there are
none.
