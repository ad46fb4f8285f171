Dacite-PTD interface
====================

This document gives what you see at the ports of ``ptd_top`` and ``ptd_sc`` and
in their registers, which you reach through the register ring. Every port budget
counts from the mean clock arrival at the registers that launch or capture the
port's data. Pipeline, formats, clocking and floorplan are in the Dacite-PTD
specification.

Top ports
---------

============================ === ===== ========== ===== =======================
Port                         Dir Width Clock      Edge  Budget
============================ === ===== ========== ===== =======================
``rx_clk_f``                 in  1     clock      west  941.2 ps period
``rx_clk_h``                 in  1     clock      west  1882.4 ps period
``rx_rst_n``                 in  1     async      west  941.2 ps to the
                                                        synchronizers
``rx_sample0..3``            in  33    core_clk   west  input 612 ps (full),
                                                        1224 ps (half),
                                                        min 40 ps
``ted_error0..3``            out 10    core_clk   west  output 45% of period
``host_clk``                 in  1     clock      east  1176.5 ps period
``host_rst_n``               in  1     async      east  1176.5 ps to the
                                                        synchronizer
``m_axis_tdata``             out 256   host_clk   east  output 50%
``m_axis_tvalid``            out 1     host_clk   east  output 50%
``m_axis_tready``            in  1     host_clk   east  input 50%
``m_axis_tlast``             out 1     host_clk   east  output 50%
``m_axis_tuser``             out 2     host_clk   east  output 50%
``ring_clk``                 in  1     clock      north 8 ns period
``ring_rst_n``               in  1     async      north 941.2 ps to the
                                                        synchronizers
``ring_in_valid``            in  1     ring_clk   north input 40%
``ring_in_data``             in  28    ring_clk   north input 40%
``ring_in_ready``            out 1     ring_clk   north output 40%
``ring_out_valid``           out 1     ring_clk   north output 40%
``ring_out_data``            out 28    ring_clk   north output 40%
``ring_out_ready``           in  1     ring_clk   north input 40%
``scan_clk``                 in  1     clock      north 8 ns period, shift
``test_mode``                in  1     static     north none
``scan_en``                  in  1     static     north none
``scan_in``                  in  5     per chain  north input 40%, 50% in
                                                        shift
``scan_out``                 out 5     per chain  north output 40%
============================ === ===== ========== ===== =======================

``rx_sample<k>`` feeds partition ``u_sc<k>``, and ``ted_error<k>`` comes from
it. Bits [15:0] of a sample word are the earlier sample (I in [7:0], Q in
[15:8]), bits [31:16] the later one in the same layout, and bit [32] the frame
marker. A percentage of ``core_clk`` refers to the period in effect, 941.2 ps at
full rate and 1882.4 ps at half rate.

Bit 0 of ``scan_in`` and ``scan_out`` serves the ``core_clk`` chain, bit 1
``host_clk``, bit 2 ``ring_clk``, bit 3 ``rx_clk_f`` and bit 4 ``rx_clk_h``. In the
RTL the chains of bits 0 and 2 run through ``u_sc0`` to ``u_sc3`` and the other
scan outputs are tied low. The flow stitches the top's own flops into the
chains.

Partition ports
---------------

Every output of ``ptd_sc`` comes from a flop. The sample and timing error
budgets are the top's plus the 90 ps that the top keeps between its pin and the
partition's pin. The symbol outputs feed the top's writers, and the ring links
run between neighbouring partitions, so each side takes half the period.

===================== === ===== ========== ===== ==============================
Port                  Dir Width Clock      Edge  Budget
===================== === ===== ========== ===== ==============================
``core_clk``          in  1     clock      north
``core_rst_n``        in  1     core_clk   north input 40%
``ring_clk``          in  1     clock      north
``ring_rst_n``        in  1     ring_clk   north input 50%
``rate_half``         in  1     core_clk   north input 40%
``rx_sample``         in  33    core_clk   west  input 702 ps (full),
                                                 1314 ps (half), min 40 ps
``ted_error``         out 10    core_clk   west  output 513.5 ps (full),
                                                 937.1 ps (half)
``sc_sym``            out 48    core_clk   east  output 50%
``sc_sym_valid``      out 1     core_clk   east  output 50%
``sc_sym_sof``        out 1     core_clk   east  output 50%
``ring_in_valid``     in  1     ring_clk   north input 50%
``ring_in_data``      in  28    ring_clk   north input 50%
``ring_in_ready``     out 1     ring_clk   north output 50%
``ring_out_valid``    out 1     ring_clk   south output 50%
``ring_out_data``     out 28    ring_clk   south output 50%
``ring_out_ready``    in  1     ring_clk   south input 50%
``scan_en``           in  1     static     north
``scan_in_core``      in  1     core_clk   north 50% of ``scan_clk`` in shift
``scan_in_ring``      in  1     ring_clk   north 50% of ``scan_clk`` in shift
``scan_out_core``     out 1     core_clk   north 50% of ``scan_clk`` in shift
``scan_out_ring``     out 1     ring_clk   north 50% of ``scan_clk`` in shift
===================== === ===== ========== ===== ==============================

Both resets are synchronous and active low. ``rate_half`` is 1 at half rate
and changes only while ``core_clk`` is stopped for a rate change, so the first
edge after the pause sees it. The carrier loop counts on that, because it steps
its phase by the pause at that edge, 7 ``rx_clk_f`` periods into half rate and
4 out of it. ``sc_sym`` is
{y2q, y2i, y1q, y1i}, 12 bits each, with y1i in [11:0]. It is valid when ``sc_sym_valid`` is set, which is
every cycle once the aligner has acquired, and ``sc_sym_sof`` marks the first
pair of a frame. ``ted_error`` holds between valid pairs and while
``ted_freeze`` is set. In shift mode ``scan_clk`` is defined on both clock
ports. The scan outputs are tied low in the RTL and driven by the chains that
the flow stitches.

Scan
----

Only shift is timed; capture runs at the tester's own speed and is not a mode
of this block. While shifting, ``test_mode`` and ``scan_en`` are 1, every
reset is held released, ``scan_clk`` runs at 125 MHz and reaches every
register through the test muxes, and the tester holds the functional data
inputs still: ``rx_sample0..3``, ``m_axis_tready``, ``ring_in_valid``,
``ring_in_data`` and ``ring_out_ready`` change only between patterns, while
``scan_en`` is 0.

================================ ============================================
Port                             Shift-mode budget against ``scan_clk``
================================ ============================================
``scan_in``                      input 50%, may change at once after an edge
functional data inputs           input 50%, change no earlier than 50% after
                                 an edge
``ring_rst_n``, ``rx_rst_n``,    held released
``host_rst_n``
every output                     output 40%, min 0
================================ ============================================

A functional data input reaches only the D inputs of scan flops (``SDFH``),
which ``scan_en`` deselects in shift. The kit's Liberty times such a D input
in shift through its unconditioned arc anyway, so a budget that let these
inputs change at the edge asked for hold buffers in front of the partitions'
sample registers, and those cost the sample ports their full-rate setup (runs
top-7 to top-30). The budget of 50% states the tester's timing instead: the
hold check stays, and holds with half a period to spare. The partition's
``rx_sample`` takes the same budget, because it comes straight from the top's
pins; its other inputs come from flops that shift too and keep a minimum of 0.
The scan shift simulation (``scripts/scan_shift.py``) gives these inputs new
random values in every shift cycle and checks every chain bit for bit.

Register ring
-------------

Packet
~~~~~~

======= ======= ===============================================================
Bits    Field   Meaning
======= ======= ===============================================================
[15:0]  data    write data, or the result
[21:16] addr    register address in the target node
[22]    write   1 for a write, 0 for a read
[25:23] hop     target node, 0 for the top, k+1 for ``u_sc<k>``
[26]    done    set by the node that performed the access
[27]    error   set with done when the access failed
======= ======= ===============================================================

You send a packet with done and error clear. Each node forwards a packet with
done set unchanged, performs the access if hop is 0, and otherwise forwards the
packet with hop decremented. A performed access returns with done set and
either error clear and the result in data (the read data, or the written data
for a write) or error set and data 0. Every link transfers in a cycle in which
valid and ready are both set. A node holds one packet and passes it on two ring
cycles after it took it, and it takes no packet while its ring reset is
asserted.

Top registers
~~~~~~~~~~~~~

======= ======= ====== ============ ==========================================
Address Name    Access Reset        Fields
======= ======= ====== ============ ==========================================
0x00    ID      RO     0xD570       identifier
0x01    RATE    RW     0x0000       [0] rate_half, 1 selects half rate
0x02    STATUS  RO     0x0000       [0] half rate in effect at the mux,
                                    [1] writers running
0x03    CUTS    RO     0x0000       number of cuts, saturating at 0xFFFF
======= ======= ====== ============ ==========================================

The status bits are synchronized into ``ring_clk`` and lag their source by two
to three ring cycles. ``CUTS`` counts every cut of the writers, after an
overflow, a rate change or a failed start. An overflow keeps the writers in
the cut until the buffer has room for its cut words, so frames that arrive
meanwhile are lost without another cut. ``RATE`` is cleared only while
``rx_rst_n`` and ``ring_rst_n`` are asserted together, and the other top
registers are cleared by ``ring_rst_n``. A write to a read-only top register
returns the error bit and has no effect.

Partition registers
~~~~~~~~~~~~~~~~~~~

======= ========= ====== ====== ===============================================
Address Name      Access Reset  Fields
======= ========= ====== ====== ===============================================
0x00    ID        RO     0xD504 [15:8] 0xD5, [3:0] ``LMS_INTERVAL``
0x01    CONTROL   RW     0x0000 [0] lms_freeze, [1] cpr_freeze,
                                [2] ted_freeze
0x02    MU        RW     0x0003 [3:0] LMS step size shift
0x03    CPR_GAIN  RW     0x00A4 [3:0] K_P, [8:4] K_I of the carrier loop
0x04    TED_GAIN  RW     0x00DB [3:0] K_P, [8:4] K_I of the timing loop
0x05    STATUS    RO     0x0000 [0] acq, [1] ph (odd pair phase)
0x06    W1_I      RO     0x0400 w1 I, sign-extended from 12 bits
0x07    W1_Q      RO     0x0000 w1 Q, sign-extended from 12 bits
0x08    W2_I      RO     0x0000 w2 I, sign-extended from 12 bits
0x09    W2_Q      RO     0x0000 w2 Q, sign-extended from 12 bits
0x0A    PHASE     RO     0x0000 NCO phase [23:8]
0x0B    FREQ      RO     0x0000 NCO frequency [23:8]
0x0C    TED       RO     0x0000 ``ted_error``, sign-extended from 10 bits
======= ========= ====== ====== ===============================================

The ID value is given for ``LMS_INTERVAL`` = 4. Registers 0x01 to 0x04 return to
their reset values with the partition's core reset, and a ring reset does not
touch them. Bits not listed read 0 and are ignored on a write. A write to a
read-only partition register returns the written data without the error bit and
has no effect. Every read value is taken in the ``core_clk`` cycle of the
access.

AXI4-Stream
-----------

The stream carries frames of soft symbols. Their order and the beat layout are
given in the Dacite-PTD specification, section Readout and stream. A frame of L
pairs per subcarrier takes 3L/4 beats. The stream has no ``tkeep`` or
``tstrb``, and every beat is full.

* ``m_axis_tuser[0]`` is set on the first beat of a frame.
* ``m_axis_tlast`` is set on the last beat of a frame, which is the beat before
  the next frame's first beat.
* A cut frame ends with one extra beat that carries ``m_axis_tlast`` and
  ``m_axis_tuser[1]`` (bad frame). Its data is zero, except that a cut on the
  odd word of a group leaves the rest of the even word (group bits [383:256])
  in bits [127:0]. After a receive reset it follows the last beat sent, and its
  data is zero. No other beat sets ``m_axis_tuser[1]``.
* While ``m_axis_tvalid`` is set and ``m_axis_tready`` is low, data, last and
  user hold.
* ``m_axis_tvalid`` is low from the assertion of ``host_rst_n`` and until the
  pointer logic has left reset and a group is ready.

Ordering and contention
-----------------------

============================= =================================================
Case                          Outcome
============================= =================================================
two packets to one register   Packets never overtake on the ring, and a node
                              finishes one access before it takes the next
                              packet. Accesses take effect in the order sent,
                              the later write wins, and a read sent after a
                              write that is still in flight returns the new
                              value.
ring access during or just    Answered at once with the error bit and data 0
after a partition core reset  while the core reset is seen in ``ring_clk`` and
                              for 3 ring cycles after. A core reset during an
                              access ends it with the error bit once the
                              acknowledge is low. With a reset of at least the
                              minimum length, the registers hold their reset
                              values after it.
write to a register while     The write reaches the register at the third
the datapath uses it          ``core_clk`` edge after the node raises its
                              request. CONTROL and TED_GAIN are used from the
                              next core cycle, MU and CPR_GAIN from the one
                              after.
reads of related registers    Each register is read in its own access, so W1_I
                              and W1_Q, or PHASE and FREQ, can come from
                              different updates.
rate change during a frame    The frame is cut and closed with the bad-frame
                              beat. Output resumes at the next common frame
                              start.
rate written again during a   The mux follows the last value written and never
switch                        enables both clocks. Every change that reaches
                              ``core_clk`` cuts a frame that is being written.
reset of either side of the   The pointer logic of both sides is reset as one
SRAM crossing during a        unit. After a receive reset a frame open on the
transfer                      stream is closed with the bad-frame beat. A host
                              reset clears the packer, so the open frame ends
                              without ``m_axis_tlast``. No stale or repeated
                              word is sent, and output resumes at the next
                              common frame start.
buffer overflow               The frame is cut and closed as for a rate change.
hop count beyond the last     The packet leaves ``ring_out`` with done 0 and its
node                          hop count decreased by 5 (modulo 8).
unmapped address              The packet returns with the error bit and data 0.
ring reset with packets in    The packets inside the ring are dropped, and the
flight                        first packet after the reset is taken at once
                              and answered normally. An access that a node had
                              already passed to its partition is either
                              performed or not, and its answer is lost.
============================= =================================================
