Dacite-PTD specification
========================

Dacite-PTD is the polarization-time decoder and tracker of a coherent PON ONU
receiver. It takes the four downstream digital subcarriers from the subcarrier
demux, decodes the Alamouti code that each subcarrier carries across the two
polarizations, tracks the channel, the carrier phase and the symbol timing, and
sends the decided soft symbols to the FEC side on a 256-bit AXI4-Stream. It
carries 8 symbols per core cycle, which is 8.5 GBd at full rate (16QAM, 34 Gb/s)
and 4.25 GBd at half rate.

The block is built in ASAP7 in two levels. The subcarrier partition ``ptd_sc``
is hardened once and placed four times (``u_sc0`` to ``u_sc3``, about 25,000
cells each). The top ``ptd_top`` holds the clock and reset control, the
alignment buffers with eight two-clock SRAMs (``fakeregfile_128x64``), the
stream packer and the register ring (about 14,000 cells). The core clock runs at
1.0625 GHz (941.2 ps) and is checked at the SS corner (0.63 V, 100 C) with 5%
OCV, and hold also at FF.

Data flow
---------

Each subcarrier enters on the west edge as a 33-bit word per core cycle, with
two 8-bit I/Q samples and a frame marker. Its partition aligns the samples into
Alamouti pairs, derotates both samples of a pair by the tracked carrier phase,
combines the pair with the tracked channel estimate and decides both symbols. It
sends the two 12-bit I/Q soft symbols of each pair east to the top and a 10-bit
timing error west to the demux's interpolator.

In the top, the alignment logic of subcarrier k writes its symbols into the
SRAM pair k on ``core_clk``. The readout takes one address from all eight SRAMs
on ``host_clk`` once all four subcarriers have written it, so the four
subcarriers leave the buffer aligned to their common frame start. The packer
puts the symbols onto the stream. A register ring on ``ring_clk`` runs from the
north pins through the top and every partition and back.

Partition pipeline
------------------

Every register updates on the rising edge of ``core_clk`` and is cleared by the
partition's synchronous core reset. Stage s is the s-th register from the sample
pin, and one pair moves one stage per cycle.

===== ================= =======================================================
Stage Module            Registered result
===== ================= =======================================================
1     ``ptd_sc``        input word ``in_q`` beside the west pins
2     ``sc_pair_align`` aligned pair (r1, r2), valid, start of frame
3     ``sc_derotate``   eight products of the samples with cosine and sine
4     ``sc_derotate``   derotated pair, 11-bit I/Q
5     ``sc_cmult``      four real products in each of four complex multipliers
6     ``sc_cmult``      complex sum of each multiplier
7     ``sc_combiner``   combined symbols y1, y2, saturated to 12 bits
8     ``sc_slicer``     decisions, errors, output symbols ``sc_sym``
9     ``sc_cpr``        decisions re-encoded through the estimate
9     ``sc_lms``        selected gradient operands
10    ``sc_cpr``        phase detector and timing detector products
10    ``sc_lms``        gradient product
11    ``sc_ted``        timing loop filter and ``ted_error`` output register
11    ``sc_cpr``        phase detector sum
11    ``sc_lms``        gradient accumulate, estimate accumulate-and-saturate
12    ``sc_cpr``        frequency and phase (loop filter and NCO)
13    ``sc_cpr``        cosine and sine of both samples' phases
===== ================= =======================================================

The LMS loop is 7 cycles from the combiner input (stage 5) to the updated
estimate (stage 11). An update at edge t is used by the pair captured into
stage 5 at edge t+1. With ``LMS_INTERVAL`` of 4 or more, the pair that gives the
first gradient term of an update enters stage 5 at edge t, the last one at t+3,
the update is made at t+9 and first used at t+10, so the oldest contribution is
10 cycles old against a limit of 11. Below 4, the terms come from two
consecutive pairs and the oldest is 8 cycles old. A one-cycle gap in the pairs,
which an odd frame start after an even one causes, adds one cycle.

The timing loop is 11 registers from the sample pin to the ``ted_error`` pin for
a pair that starts on the first sample of a cycle (stage 1 to stage 11). A pair
that starts on the second sample is complete only with the next cycle, so its
loop is 12 registers, against a limit of 12. The carrier loop is 11 cycles from a
pair's derotation products (stage 3) to the first products that use the phase
that pair has updated.

Number formats
--------------

All values are two's complement. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity, and satN(x) clamps x to the N-bit range.

=========================== ====== ===========================================
Quantity                    Bits   Scale
=========================== ====== ===========================================
received sample I, Q        8      as delivered by the demux
cosine, sine table value    10     256 is 1.0, range -256 to 256
derotated sample I, Q       11     4 times the received sample
estimate w1, w2 I, Q        12     1024 gives a combiner gain of 2
soft symbol y1, y2 I, Q     12     16QAM levels at -768, -256, 256, 768
decision level              3      -3, -1, 1, 3
slicer error I, Q           13     same scale as the soft symbol
estimate accumulator        22     10 fraction bits, w = Wacc >>> 10
gradient accumulator        26     sum of 25-bit products
NCO phase                   24     unsigned, 2^24 is one turn
NCO frequency               24     phase step per pair
timing integrator           20
timing error                10
=========================== ====== ===========================================

Algorithm
---------

Pair alignment
~~~~~~~~~~~~~~

Stage 1 holds the input word. Bits [15:0] are the earlier sample (smp0, I in
[7:0], Q in [15:8]), bits [31:16] the later one (smp1) and bit [32] the marker.
The aligner keeps the markers of the two previous cycles (mk1, mk2). With
``in_q`` holding cycle n, it detects two kinds of frame start:

* An even start (``mk1 & !mk2 & !mk``) begins the frame with smp0 of cycle n.
* An odd start (``mk1 & !mk2 & mk``) begins the frame with smp1 of cycle n.

After an even start the pair of each cycle is (smp0, smp1). After an odd start
the aligner holds smp1 and pairs it with smp0 of the next cycle. The first pair
of the frame carries the start-of-frame flag. At an odd start, the cycle's
output is valid only if the aligner was already in the odd phase, in which case
it completes the last pair of the old frame. Before the first frame start after
reset no pair is valid. Once acquired, the aligner gives one pair every cycle,
between frames too, and its state (``acq``, ``ph``) is readable in the
partition's status register.

Derotation
~~~~~~~~~~

Each sample is multiplied by the conjugate phasor of its own NCO phase,

.. math::

   z_i = (r_i c + r_q s) \ggg 6, \qquad z_q = (r_q c - r_i s) \ggg 6,

with (c1, s1) for r1 and (c2, s2) for r2. The result cannot overflow 11 bits
because the table values lie on a circle of radius 256.

Combining
~~~~~~~~~

With the channel model r1 = h1 s1 + h2 s2 and r2 = -h1 s2* + h2 s1*, the
combiner forms

.. math::

   y_1 = w_1^* r_1 + w_2 r_2^*, \qquad y_2 = w_2^* r_1 - w_1 r_2^*,

which gives :math:`(|h_1|^2 + |h_2|^2)\, s_1` and
:math:`(|h_1|^2 + |h_2|^2)\, s_2` when w tracks h. Each of the four complex
multipliers (A for w1* r1, B for w2 r2*, C for w2* r1, D for w1 r2*) has its own
copy of the estimate, kept from merging in synthesis, because the estimate's
fan-out to every multiplier is the worst net of the partition. The master
estimate in ``sc_lms`` and the four copies load the same next value at the same
edge. Stage 7 gives y1 = sat12((A + B) >>> 9) and y2 = sat12((C - D) >>> 9) for I
and Q, so w1 = 1024 with w2 = 0 gives y1 = 2 r1.

Decisions
~~~~~~~~~

Each component x of y1 and y2 is decided to level L = 3 for x >= 512, 1 for
0 <= x < 512, -1 for -512 <= x < 0 and -3 for x < -512. The error is
e = 256 L - x. Stage 8 registers the levels, the errors, the symbols and the
derotated pair that belongs to them.

Channel estimate
~~~~~~~~~~~~~~~~

The gradient terms of a pair, with r and e of that pair, are

.. math::

   T_{11} = r_1 e_1^*, \quad T_{12} = -r_2 e_2, \quad
   T_{21} = r_2 e_1, \quad T_{22} = r_1 e_2^*,

where T11 and T12 update w1 and T21 and T22 update w2. A pair counter runs from
0 to ``LMS_INTERVAL`` - 1, advances once for every valid pair at stage 8 and is
cleared only by the core reset, so it is not tied to the frame.

============== ========= ================= ================= ============
LMS_INTERVAL   Counter   Term into g1      Term into g2      Update
============== ========= ================= ================= ============
4 to 8         0         T11               none              no
4 to 8         1         T12               none              no
4 to 8         2         none              T21               no
4 to 8         3         none              T22               yes
4 to 8         4 to N-1  none              none              no
2 or 3         0         T11               T21               no
2 or 3         1         T12               T22               yes
3              2         none              none              no
============== ========= ================= ================= ============

From 4 up one complex gradient multiplier serves all terms, and below 4 there
are two. Stage 9 registers the selected operands and stage 10 the 25-bit
product. At stage 11 a term without update is added to its accumulator. With the
update term, Wacc1 = sat22(Wacc1 + ((g1 + term1) >>> MU)) and likewise for w2,
and both accumulators are cleared. With ``lms_freeze`` set, the estimate holds and
the accumulators are still cleared at the update. After reset w1 = 1024 and
w2 = 0.

Carrier recovery
~~~~~~~~~~~~~~~~

The phase is removed ahead of the combiner, because a common phase on both
samples turns into crosstalk between s1 and s2 after combining. The phase error
is therefore formed in the received frame. Stage 9 re-encodes the decisions
(d1, d2) through the master estimate,

.. math::

   \hat r_1 = w_1 d_1 + w_2 d_2, \qquad \hat r_2 = -w_1 d_2^* + w_2 d_1^*,

which needs 16 bits, since each component sums four terms of up to
2048 x 3. The detector is pd = Im(r1 r̂1*) + Im(r2 r̂2*), formed from four 26-bit products at stage 10 and
summed at stage 11. For each valid pair, unless ``cpr_freeze`` is set, stage 12
updates

.. math::

   f \leftarrow sat_{24}(f + sat_{24}(pd \ggg K_I)), \qquad
   \theta \leftarrow \theta + f + sat_{24}(pd \ggg K_P) \;\mathrm{mod}\; 2^{24},

where the phase update uses the frequency from before the edge. In a cycle
without a valid pair the phase still steps, θ ← θ + f, and f is kept, because
the carrier turns in every cycle. With ``cpr_freeze`` set neither changes.

Stage 13 looks up both samples' phases every cycle for the pair that enters
stage 2 at the same edge. For an even pair they are θ1 = θ and
θ2 = θ + (f >>> 1). The r1 sample of an odd pair comes half a cycle earlier,
so its phases are θ1 = θ − (f >>> 1) and θ2 = θ. The phase of r1 therefore
follows its sample time through the cycle without a pair before an odd frame
start and through every change of pair phase. The table index is bits
[23:16] of the phase, and the values are the rounded 256 cos(2πi/256) and
256 sin(2πi/256).

The frequency term is a phase step per pair. At half rate a pair lasts twice as
long, so in the cycle in which the partition's ``rate_half`` input changes, the
frequency is doubled (to half rate, saturated) or halved (to full rate), and the
phase is advanced by the steps that the NCO missed over the switch (see Rate
change). This happens whatever the valid and freeze bits are, and that cycle's
phase error is not used.

Timing recovery
~~~~~~~~~~~~~~~

The textbook Mueller-Muller detector on the combined symbols has almost no
slope, because the combiner conjugates r2. The detector therefore works on the
received samples against the re-encoded decisions,

.. math::

   t = Re(r_2 \hat r_1^*) - Re(r_1 \hat r_2^*),

formed from four 26-bit products at stage 10 and summed to 28 bits at stage 11.
For each valid pair, unless ``ted_freeze`` is set, stage 11 updates

.. math::

   I \leftarrow sat_{20}(I + (t \ggg K_I)), \qquad
   e_{ted} \leftarrow sat_{10}((I \ggg 10) + sat_{16}(t \ggg K_P)),

with I from before the edge. The result register is the partition's
``ted_error`` output register.

Loop gains
~~~~~~~~~~

The step size MU and the gains K_P and K_I of both loops are partition registers.
Their defaults after a core reset are MU = 3, CPR K_P = 4, CPR K_I = 10,
TED K_P = 11 and TED K_I = 13.

Frames
------

The demux announces a frame start with one or two consecutive cycles with the
marker set. One marked cycle n-1 means that the frame's first sample is smp0 of
cycle n (even pair phase). Two marked cycles n-1 and n mean that it is smp1 of
cycle n (odd pair phase). A frame is a multiple of 4 pairs long, so that it
fills whole read groups of the buffer and starts on a stream beat. It is at
least 256 pairs long, which the arming rule of the buffer needs. Pairs that the
demux sends between frames travel at the end of the frame before them.

Alignment buffer
----------------

Words and writers
~~~~~~~~~~~~~~~~~

Subcarrier k has an SRAM pair. Lane 0 holds y1 and lane 1 holds y2 of every
pair. A 64-bit word holds two consecutive valid cycles of one lane:

========= =====================================================================
Bits      Content
========= =====================================================================
[23:0]    first cycle's symbol, Q in [23:12], I in [11:0]
[47:24]   second cycle's symbol, same layout
[48]      start of frame (the first cycle is the first pair of a frame)
[49]      cut (the frame is cut here, and the word carries no symbols)
[63:50]   zero
========= =====================================================================

A running writer assembles a word of each lane over two valid cycles and writes
both SRAMs of its pair at its write pointer in the cycle after the second one.
The pointer is 7 address bits and a wrap bit. It steps by one word and is never
loaded with another value, so its Gray copy, which steps at the edge that writes
the word, changes by one bit per step.

Arming and cuts
~~~~~~~~~~~~~~~

After reset and after every cut the four write pointers are equal and even, and
the writers are idle. They are armed once no subcarrier has shown a frame start
for 65 cycles (the quiet window), counted from the end of a reset, and across a
cut from the last frame start. After a rate switch they are armed at the eighth
edge after the pause, without the quiet window (see Rate change). Each writer then
starts with its own next frame start. If the other three have not started within 64 cycles of the first one,
the writers cut.

The writers cut on a rate change, on an overflow of any writer and on a start
that fails the skew limit. A writer overflows when it has a word to write while
it is 128 words ahead of the read pointer as seen in ``core_clk``. At a cut every
writer stops at its current word. One cycle later the writers take the next
even pointer past the furthest one, and every writer writes cut words until it
reaches that pointer, waiting for room where it is full. All are then idle
until armed again. After a rate switch the writers can be armed while a writer
that lags is still writing cut words, and that writer takes no frame start
until it has reached the pointer. A cut therefore always writes at least one cut word, and a
cut with every pointer equal and even writes a whole cut group. Every cut is
counted in ``core_clk`` and passed to the top's ``CUTS`` register in
``ring_clk`` as a 3-bit Gray count, so cuts that follow each other closely are
all counted.

Readout and stream
~~~~~~~~~~~~~~~~~~

The readout on ``host_clk`` brings the four write pointers over in Gray code
through two-flop synchronizers. It reads an even address from all eight SRAMs
once all four writers have passed both that address and the next, and it then
reads the odd one. The two words make a group of 32 symbols (768 bits), which
the packer sends as three beats. The read pointer returns to ``core_clk`` the
same way, one cycle after its read.

Symbol j of a group is at bits [24j+23:24j], with I in the low 12 bits, and
beat b carries bits [256b+255:256b]. Symbols 10 and 21 therefore straddle two
beats.

====== ========================================================================
j      Symbol
====== ========================================================================
0      subcarrier 0, even word, first cycle, y1 (lane 0)
1      subcarrier 0, even word, first cycle, y2 (lane 1)
2      subcarrier 0, even word, second cycle, y1
3      subcarrier 0, even word, second cycle, y2
4..15  subcarriers 1, 2 and 3 in the same order
16..31 the odd word in the same order
====== ========================================================================

A frame on the stream begins with a group whose even word has the start flag. It
ends where the next such group or a cut word is read, so the packer sends the
third beat of a group only once the next group's even word has been read. The
packer's outputs come straight from flops, with a one-beat skid register that
``m_axis_tready`` steers, so the ready input drives only load enables.

A cut that reaches the packer in an open frame closes the frame with one beat
that carries ``m_axis_tlast`` and the bad-frame bit ``m_axis_tuser[1]``. That
beat is all zeros, except when the cut falls on the odd word of a group. It then
carries the rest of the even word (group bits [383:256]) in its low 128 bits.
The next frame starts on a new beat at the next common frame start.

Sizing
~~~~~~

One SRAM word holds two cycles, so 128 words hold 256 cycles of every
subcarrier. Two words of all eight SRAMs make three beats, so at full rate the
stream needs 1.0625 GHz x 3/4 = 796.9 M beats/s against the 850 MHz of
``host_clk``. ``m_axis_tready`` may therefore be low for at most 6.25% of host
cycles on average (53.1% at half rate).

The buffer accepts a skew of at most 64 cycles between the frame starts of the
four subcarriers, for two reasons. First, the quiet window must tell the groups
of frame starts apart. Within one frame the four starts lie at most 64 cycles
apart, and the last start of one frame and the first of the next lie at least
256 - 64 = 192 cycles apart. A gap of more than 64 cycles is therefore found
only between frames, and the four writers always join one frame. Second, the
leading subcarrier holds up to 32 words more than the last one, a quarter of the
buffer. The crossing takes a few words more, which leaves about 90 words, or
180 core cycles (170 ns at full rate), for a burst of ``m_axis_tready`` low
before a writer overflows.

Register ring
-------------

A ring packet carries 16 data bits, a 6-bit address, a write bit, a 3-bit hop
count, a done bit and an error bit. It travels from ``ring_in`` through the top
node, ``u_sc0``, ``u_sc1``, ``u_sc2`` and ``u_sc3`` to ``ring_out`` on valid and
ready links. Each node has a one-entry buffer and a registered output, its ready
depends only on its own buffer, and it passes one packet every two ring cycles.
A packet that only passes leaves a node two ring cycles after the node took it.
An access raises its request in the ring cycle after the node took the packet,
and an answer with the error bit given at once leaves three ring cycles after
the node took it. Packets keep their order, and several may be in flight.

A node forwards a packet with done set unchanged. A node that sees hop 0
performs the access, sets done, returns the read data or the written data and
forwards the packet. Otherwise it decrements the hop count and forwards the
packet. The top is reached with hop 0 and partition k with hop k+1, and a packet
with a larger hop count than 4 leaves the ring with done 0.

A partition node reaches its register bank in ``core_clk`` through a four-phase
request and acknowledge handshake, with each direction synchronized by two
flops and the address, data and direction held in the node's buffer. The
buffer has no reset, so a ring reset that cuts a handshake short leaves them in
place until the core side's acknowledge has fallen. The partition's core reset
is synchronized into ``ring_clk``, and a ring reset sets that flag to running. While it is asserted,
and for 3 ring cycles after it has ended there, the node raises no request and
answers at once with the error bit and data 0, so the ring never stalls behind a
partition in reset. A core reset that arrives during an access makes the node
drop its request at once and answer with the error bit once the acknowledge is
low. The Dacite-PTD interface gives the fields, the register maps and the
outcome of every access.

Clocks and modes
----------------

============= ============== ========== ======================================
Clock         Source         Period     Registers
============= ============== ========== ======================================
``rx_clk_f``  west pin       941.2 ps   rate mux control, ``core_clk`` in full
``rx_clk_h``  west pin       1882.4 ps  rate mux control, ``core_clk`` in half
``core_clk``  rate mux       as chosen  partitions, writers, SRAM write
``host_clk``  east pin       1176.5 ps  SRAM read, readout, packer
``ring_clk``  north pin      8 ns       ring nodes, top registers
``scan_clk``  north pin      8 ns       every register in shift mode
============= ============== ========== ======================================

``core_clk`` is a generated clock at the output of the rate mux in ``ptd_top``
and the clock of the port ``core_clk`` of ``ptd_sc``. The demux's PHY keeps
``rx_clk_f`` and ``rx_clk_h`` running together, so the rate can change between
frames without a relock. Both are defined in every mode because the rate mux
keeps control flops on each.

======== ========== =========== ============================================
Mode     test_mode  scan_en     Clock of the core registers
======== ========== =========== ============================================
full     0          0           ``rx_clk_f`` through the rate mux
half     0          0           ``rx_clk_h`` through the rate mux
shift    1          1           ``scan_clk`` through the test mux
======== ========== =========== ============================================

Each mode holds ``test_mode`` and ``scan_en`` by case analysis. The rate mux
enables are left free. Each functional mode instead stops the other receive
clock at the output of its gate in the rate mux, so that only its own receive
clock reaches ``core_clk``. Both gates then keep their clock gating checks in
both modes: each enable must change after the falling edge of its clock at the
gate and settle before the next rising edge there, at the slow and the fast
corner. These checks bound the clock latency of the enable flops against the
gate, which the clock tree must not balance with the ``core_clk`` sinks. The
rate-switch netlist simulation checks the switch itself.
``host_clk`` and ``ring_clk`` are asynchronous to ``core_clk`` and to
each other. Every crossing goes through a two-flop synchronizer, a Gray-coded
pointer or a handshake with held data, and is bounded in the constraints by one
period of the faster clock.

Rate mux
~~~~~~~~

The rate mux and the test mux are each built from three ``NAND2x2`` gates, so
every clock edge passes one rising and one falling gate output, and the rise and
fall delays match. The full-rate input phase is 470.6 ps, only 0.6 ps above the
470 ps floor, so any difference between rise and fall delay would break it. Each
enable flop switches on the falling edge of its own clock, so the gate input
changes while that clock is low, and it is swapped to ``SDFL`` in scan, never
to ``SDFH``. The test mux
selects ``scan_clk`` while ``test_mode`` is set.

The 470 ps floor holds at the rate mux output, where ``core_clk`` is
defined. The rate-switch netlist simulation of run top-36 measured the
steady full-rate phases there at 470.6 ps high and 470.6 ps low at SS and
471.1 and 470.1 ps at FF, and no switch made a shorter one. Behind the test
mux the steady phases are 466.0 ps high and 475.2 ps low at SS over about
6,700 cycles without a switch (938.0 and 944.4 ps at half rate), so the
4.6 ps is the test mux's difference between rise and fall delay on a clean
clock, not a switching event. At FF it is 470.7 and 470.5 ps. The partitions'
clock pins see 465.7 ps low at SS and 468.3 ps at FF, from the tree below the
test mux, which the floor does not bound.

The ``rx_clk_f`` side owns the switch. It disables its own clock before it
grants ``rx_clk_h``, and it withdraws the grant only once it has seen the
half-rate enable, so a request that turns back during a switch can never enable
both clocks. The enable flops have no reset, and the grant is reset to the
request itself, so ``core_clk`` keeps its rate and keeps running through a
receive reset.

Rate change
~~~~~~~~~~~

You change the rate by writing the top's ``RATE`` register between frames.
``rx_clk_h`` rises with every second rising edge of ``rx_clk_f``. Every signal
between the two receive clocks changes on a falling edge of one and is taken on
a rising edge of the other, or the other way round, half a period away, so each
switch takes a fixed number of cycles. The switch from full to half rate runs as
follows:

1. The request is synchronized into ``rx_clk_f`` by two flops.
2. The full-rate enable falls on a falling edge of ``rx_clk_f`` that follows a
   rising edge without one of ``rx_clk_h``, which the rate mux tells from a
   toggle in ``rx_clk_h`` taken on the falling edges of ``rx_clk_f``. The last
   full-rate pulse is complete, and ``core_clk`` stops low.
3. The grant rises on the next falling edge of ``rx_clk_f`` and is synchronized
   into ``rx_clk_h`` by two flops.
4. The half-rate enable rises on the next falling edge of ``rx_clk_h``, and
   ``core_clk`` restarts with the next rising edge of ``rx_clk_h``.

From the last full-rate rising edge to the first half-rate one, ``core_clk``
pauses for exactly 7 ``rx_clk_f`` periods (6.6 ns). While the receive reset is
asserted the toggle stands still, the stop comes at once and the grant can rise
with it, so the pause is 5 to 7 periods, which does not matter because the
partitions are in reset. The switch back withdraws
the grant, lets the half-rate enable fall on a falling edge of ``rx_clk_h`` once
the grant is seen there, takes that into ``rx_clk_f`` on a falling edge and then
through two flops, and raises the full-rate enable on a falling edge of
``rx_clk_f``. That pause is exactly 4 ``rx_clk_f`` periods (3.8 ns). No phase of
``core_clk`` is shorter than the shorter input phase.

The rate select is the half-rate enable (the RTL writes a copy of it, which
synthesis merges with the enable). It changes only while
``core_clk`` is stopped, at the register 941 ps before the first half-rate edge
and 2.8 ns before the first full-rate edge, so the writers and the partitions
take it without a synchronizer and act on the new rate at the first edge after
the pause. It must reach each partition within the partition's ``rate_half``
input budget (0.4 of the ``core_clk`` period after an internal edge). The
writers cut if they are starting or running, and the open frame is closed on
the stream with the bad-frame beat. The demux must send frames at the new rate
from the switch on. The pairs of the last word captured before the pause reach
the writers at the seventh edge after it. The writers are armed again at the
eighth edge without the quiet window, so the first frame whose first word is
captured after the pause is written whole. A writer that lags its neighbours
writes its cut words meanwhile, and its own frame start comes later by the same
skew. A
frame that began before the pause is not started. Its start either reaches
the writers before they are armed, or comes with the odd pair that joins the
last sample before the pause to the first one after it, which never carries the
start flag.

Every symbol of the first frame written after the switch must be decided as it
was sent, with a carrier offset of up to 50 MHz (17 degrees a pair at full rate,
34 at half rate). The pilots carry no known symbols and the loops are
decision-directed, so the carrier phase must stay continuous through the switch.
The carrier turns on through the pause while the NCO stands still. With F the
frequency term at full rate (the phase step of one ``rx_clk_f`` period), the
first edge after the pause therefore steps the phase by the whole pause,

.. math::

   7F = 8f - f \quad \text{into half rate}, \qquad
   4F = 4 (f \ggg 1) \quad \text{out of half rate},

with f the frequency term before the edge, and rescales the frequency term to
the new cycle length, whatever the valid and freeze bits are. That edge takes no
phase error. The phase of the first word after the pause is then as if the NCO
had run through the pause. Note that the loops do not absorb an error of one
``rx_clk_f`` period, 17 degrees at 50 MHz, with the default gains, so the pauses
must be exact. The rule is tested by ``+test=ratecarrier``, also with
``rx_clk_h`` 15 ps early and late, and by ``+test=ratechange`` with frames that
start from 6 words before to 16 words after the pause. The reference model
checks the step for both pauses.

Resets
------

``rx_rst_n``, ``host_rst_n`` and ``ring_rst_n`` are asynchronous and active low.
Each is synchronized in its own domains by a two-flop synchronizer that asserts
at once and releases after two clock edges. ``rx_rst_n`` is synchronized into
``rx_clk_f``, ``rx_clk_h``, ``core_clk`` and, for the rate select, ``ring_clk``.
``host_rst_n`` goes into ``host_clk`` and ``ring_rst_n`` into ``ring_clk``.
Logic behind the synchronizers uses synchronous resets only, because ASAP7 has
no scan flop with an asynchronous reset. In ``test_mode`` the synchronized
resets are held released so that scan controls them. The reset ports of ``ptd_sc`` take the synchronized resets.

A reset of one domain alone does the following:

============== ================================================================
Reset          Effect
============== ================================================================
``rx_rst_n``   Clears every partition, which returns its registers to their
               defaults, and the writers and pointers on both sides of the
               buffer. A frame open on the stream is closed with the
               bad-frame beat. Ring accesses to the partitions are answered
               with the error bit. The rate and ``core_clk`` are kept.
``host_rst_n`` Clears the readout and the packer and the pointers on both
               sides of the buffer. ``m_axis_tvalid`` is low. The partitions
               keep running and their loops stay locked.
``ring_rst_n`` Clears the ring nodes, which drops the packets in flight, and
               the top registers except ``RATE``. Partition registers and the
               data path are not touched.
============== ================================================================

The rate select is cleared to full rate only while ``rx_rst_n`` and
``ring_rst_n`` are asserted together, because a ring reset alone at half rate
would switch ``core_clk`` while the demux still sends half-rate samples. At
power-up you must assert all three resets together with all clocks running,
which also settles the rate mux.

The pointer logic of both sides of the SRAM crossing is reset as one unit. Each
side's synchronized reset is synchronized again into the other side's clock and
clears that side's pointers and pointer synchronizers too, so each side leaves
reset only after both resets have ended. The host side also waits until its own
reset has come back from ``core_clk``, because the core side clears its
pointers only at ``core_clk`` edges, and a host reset can fall entirely within
the pause of a rate switch. The writers then start together at the
next common frame start, and no stale or repeated word is sent.

No port accepts or offers a transfer while the logic behind it is in reset.
The top's ``ring_in_ready`` and ``ring_out_valid`` are low from the assertion of
the ring reset, ``m_axis_tvalid`` is low from the assertion of the host reset,
and samples that arrive during a receive reset are dropped. The synchronized
resets assert at once, so they gate these handshake outputs directly. Inside
the ring both ends of every link clear at the same edge.

Each reset must be asserted long enough for every clock and handshake that it
must clear:

============== ============ ==================================================
Reset          Minimum      Reason
============== ============ ==================================================
``rx_rst_n``   32 ns        Four ``ring_clk`` periods. A partition's ring
                            node sees the core reset after two ring edges, or
                            three if its synchronizer resolves late, and drops
                            a pending request at the next edge. The core side
                            must still be in reset then, or an access in
                            flight could land on the reset registers.
``host_rst_n`` 2.4 ns       Two ``host_clk`` periods. The synchronizers
                            clear at once, the host side stays in reset until
                            the reset has returned from ``core_clk``, and the
                            core side for two ``core_clk`` edges after the
                            release, so a longer reset adds nothing.
``ring_rst_n`` 16 ns        Two ``ring_clk`` periods. A partition's core side
                            sees the request fall within three core cycles and
                            a pause, so its handshake is idle before the node
                            can take a new packet and change the held address
                            and data.
joint          16 ns        ``rx_rst_n`` and ``ring_rst_n`` must overlap for
                            two ``ring_clk`` periods to clear the rate select.
============== ============ ==================================================

Floorplan
---------

The outline is about 1.4 to 1 and taller than wide, with the partitions stacked
on the west edge and the SRAMs on the east edge, as the data flows.

::

    y (um)               north edge with ring, scan and test pins
    220  +--------------------------------------+----------------+
         | u_sc0                                | SRAM pair 0    |
         |                                      | writer 0       |
    169  +--------------------------------------+                |
         | channel                              |                |
    163  +--------------------------------------+----------------+
         | u_sc1                                | SRAM pair 1    |
   west  |                                      | writer 1       |  east
    113  +--------------------------------------+ readout        |
         | channel, rate mux                    | packer         |
    107  +--------------------------------------+----------------+
         | u_sc2                                | SRAM pair 2    |
         |                                      | writer 2       |
     57  +--------------------------------------+                |
         | channel                              |                |
     51  +--------------------------------------+----------------+
         | u_sc3                                | SRAM pair 3    |
         |                                      | writer 3       |
      0  +--------------------------------------+----------------+
         x = 0                               131                157

=================== ===========================================================
Item                Plan
=================== ===========================================================
die                 about 157 x 220 um
partitions          about 130 x 50 um at 58%, stacked on the west edge
channels            6 um between partitions, at most 10 um
east strip          about 20 um wide, a logic column and the SRAM column,
                    SRAM pair k facing partition k's band
SRAMs               both macros R0, lane 0 on lane 1 in one column flush
                    with the east edge, pins facing the logic column
top logic           writers beside each pair, readout and packer between
                    pairs 1 and 2 beside the stream pins, rate mux in the
                    middle channel beside the receive clock pins
top utilization     52%
routing layers      ``ptd_sc`` to M5 with supply pins on M5 straps,
                    ``ptd_top`` to M7 with M6 and M7 straps over the partitions
=================== ===========================================================

The sizes come from about 0.15 um² a cell. A partition of 25,000 cells is
3,750 um², which at 58% needs 6,470 um², so 130 x 50 um. Four partitions and
three 6 um channels stack to 218 um, and 1 um at each end gives 220 um. The
width is the partition, the 26 um strip and 1 um of margin, 157 um, so the
outline is 1.40 to 1. The strip holds two SRAMs of 8.36 x 33.6 um side by side
with 5 um between them (21.7 um) and about 4 um of access to the inner macro's
west-edge pins on M4. In each 50 um band the 33.6 um tall pair leaves 16 um of the strip for the
writer. The top's 14,000 cells (2,100 um²) and the eight SRAMs (2,247 um²) over
the 8,540 um² of the die outside the partitions give 51%, within the 52% target.

The outline is fixed at RTL freeze from the cell area after the scan swap and
timing repair in a trial placement, not from the synthesized area, because
every ``SDFH`` scan flop adds 0.073 um² over the plain flop. With 3,000 flops a
partition would reach 61% before taps, clock and repair buffers.

The outline is fixed at RTL freeze (commit 59908fb) from runs sc-6 and top-6.
After the scan swap the partition's cells cover 6,278.0 um². At 58% and an
aspect of 2.6 to 1 this gives a core of 167.076 x 64.800 um and, with a 0.54 um
margin, a die of 168.156 x 65.880 um (11,078 um²). After the tree, repair and
routing the cells fill 57.9% of that core (run sc-6), so the outline stands.

The top's outline is fixed at 53,250 um² at most: the four partition dies,
and the top's own cells, taps and SRAMs of run top-30 (4,112 um²) at 52% of
the rest of the core, with the 1.08 um margin ring. It is derived from the
data flow as follows (``flow/scripts/floorplan_top.tcl``, run top-32):

- **Height.** The four partitions stand in one stack on the west edge,
  ``u_sc0`` at the north, each origin on the 0.192 um grid that the M4 to M7
  tracks share. The channels between them are 2.664 um. They carry the ring
  hops, whose ``ring_out*`` pins on one partition's south edge face the
  ``ring_in*`` pins on the next one's north edge across the channel, and the
  branches of the clock and control nets, which run over the partitions on M6
  and M7 and drop to the partitions' north-edge pins in the channel. After a
  0.5 um keep-out on each side a channel keeps 1.66 um of rows (six rows) for
  the ring's hold buffers, the trunk buffers in front of each partition's
  clock pins, and the rate mux in the middle channel beside the receive clock
  pins. The channels' rails reach the grid only through the M5 strap pieces
  between the partitions, so a pair of M6 straps is centred in each channel:
  the M6 pitch is a thirteenth of the partitions' pitch, 5.273 um. With the
  earlier 5.4 um pitch one channel held only the edge of a VSS strap, and its
  rails dropped 2.96% at the trunk buffer in front of ``u_sc0`` (run top-32).
  The stack and channels give a core 272.160 um high.
- **Width.** The core's area is the partitions' plus the free area that the
  routed top's cells, taps and SRAMs fill at 52%. The synthesized cells
  (1,314.4 um²) grow by the clock trees, the repair buffers and the taps by a
  factor of 1.40 (1.42 in run top-30, which still held the shift-mode hold
  buffers of the sample ports), which with the SRAMs (2,247.2 um²) gives
  7,860 um² of free area and a core 191.700 um wide. From west to east it
  holds a 2.95 um column of rows for the buffers of the west pins, a
  partition (168.156 um), a 12.23 um logic column and the SRAM column
  (8.36 um).
- **The logic column** holds the writers, each beside its SRAM pair, the
  readout and the packer between pairs 1 and 2 beside the stream pins, and
  the ring and register logic. Every SRAM's west-edge pins face it. With
  4 um channels and 1 um keep-outs the column was 9 um wide (7 um of rows),
  global placement put 48% of its rows under cells and diverged (GPL-0305,
  also with the routability pass off and at a target density of 0.70, run
  top-31); at 12.23 um it converges.
- **The west column** is 2.95 um, down from 7 um, because the sample pins
  no longer take shift-mode hold buffers: its rows hold only the 172 port
  buffers of the sample and timing error pins (12.5 um² in the trial
  placement of run top-31).
- **The SRAMs** stand in one column flush with the east edge, lane 0 of each
  pair directly on lane 1, the four pairs spread evenly over the core's height
  (1.12 um apart), so that each pair faces its partition's band. Side by side,
  the inner SRAM's 140 west-edge pins had to escape over the outer SRAM, and
  detailed routing found no path for some of them (run top-3). The stream pins
  cross the SRAM column on M6, since the SRAMs' obstructions reach M4.

With the 1.08 um margin the die is 193.860 x 274.320 um (53,179.7 um², 1.42 to
1). Global routing of the placed design had no overflow (run top-31).

Pins
~~~~

The partition's pins follow the data flow. Samples come in and the timing error
goes out on its west edge, and symbols go out on its east edge. Clocks, resets,
``rate_half``, ``ring_in*`` and scan are on its north edge and
``ring_out*`` on its south edge, so the ring hops across each channel. The top
has the sample and timing error buses with the receive clocks and reset on its
west edge, the stream with ``host_clk`` and ``host_rst_n`` on its east edge, and
the ring, scan and test pins on its north edge. The pin counts and the spans
they take, read from the routed databases of runs sc-8 and top-32 by
``scripts/pin_spans.py`` (from the centres of the outermost pins):

========= ============== ========================== ============== ==========================
Edge      ptd_sc pins    ptd_sc span (die 168.2 x   ptd_top pins   ptd_top span (die 193.9 x
                         65.9 um)                                  274.3 um)
========= ============== ========================== ============== ==========================
west      43             44.3 um                    175            250.0 um
east      50             23.6 um                    263            79.9 um
north     44             83.3 um                    75             65.2 um
south     30             11.9 um                    0
========= ============== ========================== ============== ==========================

Budgets
-------

Port paths
~~~~~~~~~~

Every port budget counts from the mean clock arrival at the registers, so the
clock insertion delay cancels. The sample input delay is 612 ps at full rate
(65%, because the demux drives from its last adder). With 3% setup uncertainty
(28.3 ps) this leaves 941.2 - 612 - 28.3 = 301 ps, about 300 ps, from the pin to
the partition's input register. At most 90 ps of it is spent in the top (pin,
one buffer and the channel) and the rest, about 210 ps, in the partition, whose
input registers sit at its west edge. At half rate the path has
1882.4 - 1224 - 56.5 = 602 ps, so full rate binds.

The timing error output delay is 45% (423.5 ps), which leaves
941.2 - 423.5 - 28.3 = 489 ps, about 490 ps, from the clock at the partition's output register
to the pin. It is split the same way, 90 ps in the top and about 400 ps in the
partition. The partition's own budgets on both paths are therefore the top's
plus 90 ps. The stream ports have 50% of ``host_clk`` each way (588 ps, 553 ps
after uncertainty) and the ring ports 40% of ``ring_clk`` (3.2 ns).

Clock tree
~~~~~~~~~~

================================= ==========================================
Budget                            Split
================================= ==========================================
``core_clk`` insertion, 600 ps    rate and test mux 120 ps, top trunk to the
from the receive clock pins       partition pins 200 ps, partition tree
                                  240 ps, margin 40 ps, in both modes
``core_clk`` skew, 100 ps         5% OCV 44 ps, partition skew 30 ps, top
over both levels                  trunk and top sinks 20 ps, margin 6 ps
``host_clk``                      skew 80 ps, insertion 350 ps, top only
================================= ==========================================

Below the mux the tree is 200 + 240 = 440 ps. With 5% late derate on the launch
branch and 5% early derate on the capture branch, two sinks that share nothing
below the mux differ by 10% of 440 ps, 44 ps, even when balanced. That leaves
56 ps, of which the partition tree gets 30 ps and the top trunk and the top's
own sinks 20 ps, balanced to the partitions' measured latency. The project's
skew script reports the spread with and without the derate, and holds the
derated spread less the early and late difference at the rate mux output, which
every sink shares, to the 100 ps, since the 44 ps cover the tree below the mux
alone.

The trees are built as follows. In the partition, the core clock pin sits in
the middle of the north edge and the tree builder clusters the registers at
most 20 to a leaf buffer. The four register-bank clock gates are fed from the
same root. The ring tree is then delayed at its port to the core tree's mean
arrival, because in shift mode ``scan_clk`` enters on both ports and the two
trees form one clock. The partition's mean clock arrival at its registers
is written by a stage of its own after the views
(``flow/scripts/clock_arrival.tcl``), at the views' clock pin transition and
without the driving cell that the partition's constraints put on its clock
ports, because the top adds it to its own arrival at the partition's pin,
which already holds the top's driver. With that cell the mean was 178.7 ps at
SS (run sc-7), without it 164.5 ps, and the top's balance, repair and trim
stages aimed its own registers about 14 ps late (run top-30).

The partition's timing views carry the on-chip variation inside the partition
on their setup and hold values. ``write_timing_model`` times the partition
without the constraints' derates (its views came out the same with and
without them), and the top cannot derate a check value, so in run top-15 the
fast view put a hold time of 63.3 ps at ``rx_sample[22]`` where the flat
netlist needs 76.5 ps. The view stage therefore times every setup and hold
value again, first without derates, which must give the value written, and
then with them, and writes the derated value. It also times the clock ports at
the transition that the top delivers at the partitions' clock pins, 40 ps on
``core_clk`` and 15 ps on ``ring_clk``, because the values are scalars taken at
one clock slew and an ideal edge made the clock path inside faster: in run
top-15 the top gave the ``core_clk`` pins 35.3 to 39.0 ps at FF and 39.5 to
41.6 ps at SS, and the ``ring_clk`` pins 5.8 to 24.3 ps. On the partition of
run sc-6 the fast view's hold time at ``rx_sample[22]`` becomes 75.8 ps (run
top-17). A larger clock slew makes a hold value larger and a setup value
smaller, so the slow view's setup values hold only while the top's clock pin
slew stays near 40 ps; the project's flat timing, which reads no view, checks
both.

At the top, the rate mux, the core clock's test mux and their enable flops
stand at the west end of the channel between ``u_sc1`` and ``u_sc2``, beside
the receive clock pins, and are fixed there before the trees are built. Trees
are built only below the test muxes, so the receive clocks reach the mux gates
directly and the enable flops are never delayed to match the core clock
sinks. Each receive clock pin has one buffer beside the mux. At full rate both
phases at the mux output must stay at least 470 ps of the 470.6 ps half
period, so the path's falling and rising delays from the ``rx_clk_f`` pin may
differ by 0.6 ps at most. The ``rx_clk_f`` buffer is therefore chosen in the
first repair stage on the routed top, on its own extracted wires: of
``BUFx2`` to ``BUFx16f`` in the three Vt flavours, the one whose two edges
reach the mux output nearest half a period apart at the slow corner. A buffer
chosen on an earlier run's wires had left a 469.9 ps high phase (run top-8).

The partitions' core clock pins are also taken off the tree builder, and their
trunk is drawn: a root buffer in the channel between ``u_sc1`` and ``u_sc2``,
one buffer in each of the two other channels, and one leaf buffer for each pin
in a channel one partition height away (the pins stand on the partitions'
north edges, and no row lies above ``u_sc0``). Every pin is thus three buffers
and the same wire lengths from the test mux; the tree builder's own trunk had
reached the pins 77 ps apart (run top-6). The SRAM clock pins are taken off
their nets while the trees are built and then get a buffer each beside the
SRAM, fed from the tree net that clocks the pin nearest the mean arrival of its
clock's registers. Then the top's register tree or the partition trunk is
delayed at its root, one buffer at a time, until the mean arrival at the top's
registers equals the partition pins' arrival plus the partition's own mean.
The first repair stage on the routed top measures the same on the extracted
wires and delays the trunk again if the top's registers come later.

The tree builder's upper ``core_clk`` levels for the top's own registers stand
in the middle channel, 40 to 70 um west of the logic column that holds those
registers: two leaves in the channel put the centre of its tree 3 um inside the
partitions, and it moved the buffers off them. Every branch then reaches the
column through long-wire buffers, and in run top-26 the latest 51 of the
10,863 ``core_clk`` sinks came 8 to 13 ps after all the rest, which leaves the
per-sink skew at 106.7 ps credited against 100 ps. The clock tree stage can
instead draw the upper levels of the trees named in ``COLUMN_TREES`` in the
column: a root at the middle of the leaf buffers' span, then three levels,
each node at the middle of the span it drives and feeding its two halves, so
that both wires of a node have the same length, with a repeater, the same on
both sides, in a wire longer than 50 um; a register more than 25 um from its
leaf buffer, or hung on an upper net, moves to the nearest leaf buffer. With
``core_clk`` (run top-27) the placement estimate's top register arrivals span
437 to 458 ps instead of 387 to 507 ps, and the per-sink skew passes at
96.2 ps, but the faster register tree takes the delay buffer off the partition
trunk, the sample ports miss setup by 19.3 ps at full rate and the shift-mode
clock skew reaches 92.5 ps against 80 ps. With ``BALANCE_TRUNK_DELAYS=1`` the
balance stage delays the partition trunk first, as the slower tree had called
for, and balances the register tree against it (run top-28): the per-sink
skew passes at 99.3 ps, every sign-off goal passes (clock skew 72.0 ps), and
setup misses by 1.3 ps at two sample ports that keep 14 ps of hold. The last
stage's master swaps close those ports (run top-29), and both options are on
by default. Run top-30, rebuilt on the partition of run sc-7, misses the
per-sink skew again by 1.6 ps: the top's registers come 15.7 ps after the
partitions' on the mean in the clock check of the finished top, where the
trim stage read 4.1 ps. The trim and balance stages take the partitions'
registers at their pins' arrival plus the partition's own mean from its
routed run, and flat timing puts them about 15 ps earlier than that (run
top-30): the partition's finish stage writes that mean with the driving cell
that its constraints put on the clock port (178.7 ps, against 164.5 ps
without it), which the top's pin arrival already holds. That mean is not yet
written without the driver.

In shift mode ``scan_clk`` enters every test mux. The core mux stands at the
west end of its channel and the ``scan_clk`` pin on the north edge, so the core
mux's scan input runs about 300 um through long-wire buffers, while the other
muxes stand beside their own clock pins. Wire delay does not shrink at FF as
buffer delay does: in run top-20 (flat timing in shift mode) the wires of the
core scan path took 59 ps at SS and 57 ps at FF, its four buffers 178 ps and 92
ps. A tree whose scan input is a chain of delay buffers from the start of that
path therefore meets the core tree at one corner only. The scan balance stage
loads both corners and gives each other mux's scan input the tap on the core
mux's scan path, from the pin's input buffer to the mux, and the number of
delay buffers, that make the larger of its tree's two offsets from the core
tree, at SS and at FF, least. These buffers carry only the scan clock. A later
tap gives a tree more of the core path's long wire, and a mux far from that tap
a long wire of its own. The stage then marks every net from the ``scan_clk``
pin through its buffers to the test muxes as a clock net, so that the router
gives them the clock layers (M4 to M7), as the stage's estimate assumed. The
functional constraints, which the later stages load, define no clock there, and
in run top-15 the router had laid 100 um of the core mux's scan input on M2
(``u_clock/net2356``, 4.8 kOhm, about 47 ps of wire delay). A tree that reaches
the partitions is judged by the partitions' pins alone, so that each partition
gets ``scan_clk`` on its core and ring clock pins together, as it was signed
off; where the ring tree's pins come later, the core tree's scan input is
delayed instead. Judged with the top's registers as well, the ring tree's 120
top registers had set its mean, and the partitions' ring pins got ``scan_clk``
370 ps after their core pins (run top-8, flat timing). On the routed top the
placement estimate no longer holds: the ring tree gains long-wire buffers and
the core trunk runs on the upper layers, and the ring pins stood 11 to 75 ps
after the core pins (run top-9). The shift-mode repair stage therefore matches
the pins again on the extracted wires: it takes buffers out of the ring mux's
scan chain until the latest partition's ring pin meets its core pin, delays
each other partition's ring pin by buffers of its own beside the pin net's
driver, and gives the last buffer of each the master that leaves the least
difference. Functional ``ring_clk`` passes the pin buffers too; inside a
partition ``ring_clk`` and ``core_clk`` are unrelated in the functional modes.
The stage matches each ring pin 11 ps before its core pin. The partition's
own sign-off parts the two trees at its pins, but flat timing parts them near
the scan port, 210 to 250 ps of top tree above each pin, and derates both: with
the pins matched, shift-mode hold at FF from ``core_clk`` to ``ring_clk``
registers inside the partitions missed by 4.3 ps in flat timing, and from
``ring_clk`` to ``core_clk`` registers passed by 20.9 ps (run top-24). With the
lead the two read +6.9 ps and +8.3 ps at the least (run top-26). The rerouting
after the matching moves the pins again: in run top-29 ``u_sc0``'s ring pin
came 6.1 ps before its core pin at FF, and hold from ``u_regs/acc_ack`` to
``u_ack_sync/stage_q[0][0]`` missed by 3.1 ps in flat timing, where the
partition's own timing gave +28.5 ps. The partition therefore carries the
margin itself: its shift-mode hold stage puts delay buffers in front of every
endpoint between its two trees whose hold slack at FF, on the placement
estimate, is under 45 ps (``flow/scripts/cross_hold.tcl``). In run sc-7 that
took two buffers on that one path, the least such path on the routed
partition had +43.9 ps, and flat timing of run top-30 passed in every mode.

Balanced at the pins alone, the ring tree's 120 top registers came with the
partitions' ring pins, about 180 ps before every other register of the top,
which come with the partitions' registers. In shift mode one clock runs
through every tree, and that set the top's clock skew at 355.1 ps (run
top-10). The first repair stage on the routed top therefore delays the ring
tree's register leaves as it delays the core tree's. Each leaf buffer's
registers are put behind a chain of delay buffers until their mean
``ring_clk`` arrival meets the partitions' pins plus the partition's own mean
``ring_clk`` arrival, and the partitions' pins stay on the leaf buffer. Every
path between ``ring_clk`` and another clock is a bounded crossing that ignores
clock latency, so the delay moves only the budgets of the ring ports, which
count from the ring registers' mean arrival.

The shift-mode repair stage then matches the pins. That shortens the ring
mux's scan chain and moves the ring registers with it, so the stage afterwards
brings every tree's top registers to the core tree's mean ``scan_clk`` arrival
on the extracted wires. Each register is timed at the edge it acts on: at the
two falling-edge enable flops of the receive clock trees, the scan clock's
fall came 41 to 51 ps after its rise on run top-11's wires, and sign-off's
skew counts that edge. First, a register that comes more than a step after its
tree's mean is hung on the net one buffer nearer the root, and the move is kept
where it brings that register half a step earlier without making its tree's
latest register later; this repeats while moves are kept, at most three times.
On run top-11 the two ``rx_clk_f`` reset synchronizer flops, which stand 40 um
east of the rate mux behind long-wire buffers, the last two ``u_pause_sync``
flops, 18 um from their leaf behind a long-wire buffer, the falling-edge flop
``sel_half``, the falling-edge flop ``enable_full`` and one ``m_axis_tdata``
flop set sign-off's clock skew of 80.7 ps: they came at 596.7 to 632.9 ps at
SS, and the other registers at 552.1 to 591.2 ps. Judging a move by the tree's latest
register alone had kept two flops on one late buffer where they were. Then the
host and receive clock trees are moved by their scan-only chains, one buffer
at a time while that brings the mean nearer, and the buffer nearest the mux
gets the master that leaves the least difference. The ring registers get more
delay buffers at their leaves. The rate mux's enable flops are never delayed,
because its gating checks bound them; they may be pulled earlier. On the wires
of run top-12 before this step, the top's registers spanned 205.8 ps in shift
mode, and 44.2 ps after it, before the new cells were legalized and routed. Sign-off read a clock
skew of 55.0 ps (shift mode, FF; 42.9 ps at SS) on the routed top of that run.

The trees must meet at both corners. The 1,027 ``host_clk`` registers set the
mean arrival from which every shift-mode port budget counts, so a tree that
comes early at one corner makes some input ports (``rx_sample`` at FF,
``m_axis_tready`` at SS) need hold delay that their full-rate setup cannot
afford. With every chain fed from the start of the core scan path, the
``host_clk`` registers came 33 to 37 ps before the core tree at FF when met at
SS (runs top-15 and top-17), and 47 ps after it at SS when met at FF (run
top-19). With the taps of the scan balance stage, the shift repair stage sets
each chain's length and then the masters of the three buffers nearest its mux
so that the larger of the two offsets is least, and matches each partition's
ring pin to its core pin the same way. It never takes the farthest buffer of a
chain out, because a buffer put in its place hangs on the long tap net with no
extracted wire to it: run top-21 misjudged the ring mux's scan input so by
about 50 ps at SS. The stage moves a register only within a leaf cluster of the
tree builder (at most 10 sinks, within 20 um of the driver), puts each register
of the other trees that comes more than 25 ps before the core tree's mean behind
delay buffers of its own (not the rate mux's enable flops), and repairs hold on
the ``rx_sample`` and ``m_axis_tready`` paths only to a margin of 5 ps. The
rerouting of this stage and of the functional hold stage after it left the
``rx_sample`` paths 9.3 ps short of shift-mode hold at FF in run top-22, where
their full-rate setup had 30.3 ps to spare at SS. A last stage therefore
repairs shift-mode hold once more, to a margin of 2 ps in the flow's own
timing, with the ports' nets repaired last. Repaired to zero, its own
rerouting had left 0.8 ps of the miss (run top-23). Each ps of hold bought
there cost about 2.4 ps of setup, and run top-26 ends with 4.7 ps of setup and
1.5 ps of hold to spare on these ports. A master swap pays better: the last
stage gives an RVT or LVT cell on the worst setup path of each endpoint under
3 ps its SLVT twin, which has the same outline and pins, so that no cell moves
and no wire changes and each candidate is timed on the routed wires. It
chooses at SS with the full-rate constraints and then checks hold at FF in
each mode, one corner and one mode a session, because with two corners loaded
the latency of the clock generated at the rate mux output mixes them; a swap
that leaves under 5 ps of hold goes back. In run top-29 four hold buffers on
sample-port paths took their SLVT twins, each for about 11.6 ps of setup and
3 ps of shift-mode hold, and the top ends with 6.1 ps of setup and 2.6 ps of
hold. In run top-30, whose ports came out up to 13.7 ps short, 51 swaps stood
and two went back for hold, and the top ends with 0.7 ps of setup.

The first repair stage also delays the SRAMs' clock pins, each on a buffer of
its own, against the partitions' registers for ``core_clk``, and the early
``host_clk`` leaves against the mean of the top's ``host_clk`` registers. On
run top-11's wires the first SRAM pair's write clock came 31 ps before the
partitions' registers and its read clock 26 ps before the top's ``host_clk``
registers, which took the per-sink skew of both clocks over their limits. The
SRAMs' write inputs then need more hold buffers: the stage found 1,642
endpoints under its hold margin in run top-12 and added 1,741 buffers.

Between the shift-mode stage and the last two hold stages, a trim stage
reads every top register leaf of ``core_clk`` and ``host_clk`` on the
extracted wires at SS. A leaf whose registers' mean comes more than 12 ps
after the target (the partitions' mean register arrival for ``core_clk``, the
mean of the top's registers for ``host_clk``) gets the buffer master that
brings it nearest, and where it is still late, the buffer that feeds it is
tried the same way against the latest leaf below it. Every candidate is timed
on the extracted wires, which a master swap leaves valid, and no step may
bring a leaf more than 8 ps before the target. A first version also moved late
leaves onto their feeder's input net by estimate: the moved nets had no wire
to time, and an SRAM read clock came 69 ps earlier where 34 ps had been
reckoned (run top-25). With the swaps alone, ``host_clk``'s per-sink skew came
to 71.8 ps (81.0 ps in run top-24) and ``core_clk``'s to 106.7 ps (112.8 ps),
where 48 ``u_align0`` registers behind the long-wire buffer ``wire2418`` and
three other sinks still come up to 13 ps after every other sink (run top-26).

The tree builder clusters the top's registers at most 10 to a leaf, because
they stand in a 12 um wide column, where 20 to a leaf spanned up to 50 um and
the long-wire buffers that followed made some registers 50 ps late (run
top-8).

Power and cells
~~~~~~~~~~~~~~~

================================= ==========================================
Budget                            Split
================================= ==========================================
static IR drop, 3% a rail         ``ptd_sc`` 1.0%, ``ptd_top`` 2.0%
SRAM power                        4 mW each, 32 mW for eight (estimate)
SLVT share                        at most 35% of cells at each level
cells                             ``ptd_sc`` 25,000 (ceiling 50,000),
                                  ``ptd_top`` 14,000 (ceiling 28,000)
================================= ==========================================

A partition's rails hang off the top's grid, so the two drops add and the 3%
is shared out, 1.0% inside the partition and 2.0% from the top's pins to the
partitions' supply pins. The SRAM read path (218 ps after ``rclk`` in the typical
view, 240 ps with the 10% derate that a typical-only view gets), the SRAM
power and the top's IR drop, which rests on that power, are estimates.
