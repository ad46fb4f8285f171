Dacite-PTD design review
========================

The plan was reviewed against the requirements before design work by working
concrete cases through it, and reviewed again after the first fixes. The table
keeps every fault that was shown, with its fix and the test or run that covers
it. DR-1 to DR-13 come from the first review and DR-14 to DR-18 from the second.
DR-19 to DR-23 were found while the specification was written, DR-24 to
DR-28 while the top was closed, and DR-29 to DR-35 by simulating the top from
its ports. A status of open means that the design does
not fix the fault yet.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 6, 40, 8, 32, 14

   "DR-1", "With a converged estimate at h1 and h2 of magnitude 0.707, a common 20 degree phase step turns the combiner output into 0.94 s1 plus 0.34 s2, and an outer 16QAM point moves by 1.45 against a half spacing of 1.0.", "high", "Fixed in the design. Both samples are derotated ahead of the combiner, and the phase error is formed in the received frame against re-encoded decisions.", "``model/check_model.py``, ``+test=disturb``"
   "DR-2", "At a timing offset of 0.1 symbol, Mueller-Muller on the combined symbols averages -0.001 to -0.007 against 1.91 in the received frame, so the timing loop cannot lock.", "high", "Fixed in the design. The detector works on the received samples against the re-encoded decisions.", "``model/check_model.py`` (S-curve), ``+test=disturb``"
   "DR-3", "With ``LMS_INTERVAL`` = 4 and a 9-cycle path, the term of pair p joins the estimate 12 cycles after p entered the combiner, against at most 11.", "high", "Fixed in the design. The path is 7 cycles, and an update takes terms from at most four consecutive pairs, so the oldest is 10 cycles old.", "assertion in ``sc_lms`` in every run, ``model/check_model.py``"
   "DR-4", "A pair that starts on the second sample of a cycle makes the timing loop 13 registers, against at most 12.", "medium", "Fixed in the design. The loop filter register is the ``ted_error`` output register (11 registers even, 12 odd).", "``+test=latency``"
   "DR-5", "A 1,000-pair frame ends at pointer 243. A restart at 0 changes three Gray bits at once, and the reader sends 12 stale words at every frame boundary.", "high", "Fixed in the design. Write pointers run free and step by one word, and frame starts travel in the word's flags.", "``+test=frames``"
   "DR-6", "A core reset alone moves the write pointer from 90 to 0 with the reader at 86, which then sees 42 stale words. A host reset alone resends addresses 0 to 85.", "high", "Fixed in the design. The pointer logic of both sides is reset as one unit, and the writers restart at the next common frame start.", "``+test=reset_core``, ``reset_host``, ``reset_all``"
   "DR-7", "A rate change after 301 words of a frame leaves 451.5 beats sent, and every symbol of the next frame is misplaced by 5.33 symbols.", "high", "Fixed in the design. All writers cut at one word, and the packer closes the frame with a bad-frame beat that carries ``m_axis_tlast``.", "``+test=ratechange``, ``+test=tready``"
   "DR-8", "At half rate a ring reset alone returns the rate select to full rate while the demux still sends half-rate samples.", "high", "Fixed in the design. The rate select is cleared only while the receive and ring resets are asserted together.", "``+test=reset_ring``"
   "DR-9", "The full-rate phase is 470.6 ps against a 470 ps floor. An AO22 mux with 5 ps between rise and fall gives 465 ps, and an enable flop swapped to ``SDFH`` cuts a phase to about 100 ps.", "medium", "Fixed in the design. Both muxes are built from matched ``NAND2x2`` gates, and the scan swap keeps falling-edge flops on ``SDFL``.", "``+test=ratechange``, rate-switch netlist simulation with extracted delays"
   "DR-10", "A ring write to a partition held in reset waits for an acknowledge that never comes, and every later packet waits behind it.", "medium", "Fixed in the design. The node answers at once with the error bit while it sees the core reset and for 3 ring cycles after.", "``+test=ring``, ``+test=reset_core``"
   "DR-11", "440 ps of tree below the mux at 5% OCV gives 44 ps between launch and capture, so a 50 ps partition skew leaves 6 ps for the top.", "medium", "Partition skew at most 30 ps, top trunk and sinks 20 ps, 44 ps kept for OCV.", "per-sink insertion and skew script on the routed design, both modes"
   "DR-12", "``SDFHx1`` is 0.073 um² larger than ``DFFHQNx1``, so with 3,000 flops a 6,500 um² partition reaches 61% before taps and buffers.", "medium", "The outline is fixed from the scan-swapped, repaired trial placement.", "floorplan target script in CI"
   "DR-13", "350 ps of insertion and a select fanned out to 256 muxes were reported as 701 ps against 553 ps. Budgets count from the mean clock arrival, so the select path (about 320 ps) fits, and the finding is taken for margin.", "medium", "Fixed in the design. The stream outputs come straight from flops, with a one-beat skid register that ``m_axis_tready`` loads.", "``+test=tready``, sign-off timing of the stream ports"
   "DR-14", "Writers armed at a fixed time after a cut can fall between the skewed frame starts of one frame, so that two writers join frame f and two join frame f+1.", "high", "Fixed in the design. The writers are armed only after 65 cycles without a frame start, which falls only between frames.", "``+test=workload``, ``+test=frames``"
   "DR-15", "After a switch to half rate the carrier loop keeps its frequency term, a phase step per pair, so it tracks half the offset and loses lock.", "high", "Fixed in the design. Each partition rescales the frequency term at the first edge after the pause and steps its NCO there by the whole pause, which has a fixed length (DR-32, DR-33).", "``+test=ratecarrier``, ``+test=ratechange``, ``model/check_model.py``"
   "DR-16", "A restart after an overflow or a rate change that loads the write pointers breaks their Gray code, as in DR-5.", "high", "Fixed in the design. Pointers only step by one, and after a cut the writers behind write cut words until all pointers are equal and even.", "``+test=ratechange``, ``+test=tready``"
   "DR-17", "Case analysis on the rate mux enables removes the paths through the enable flops, so no timing check shows that an enable settles while its clock is low.", "medium", "Fixed in the constraints. The enables are left free and each functional mode stops the other receive clock at its gate output, so the clock gating setup and hold checks on both gates are timed in every functional mode at both corners.", "clock gating checks in sign-off timing, rate-switch netlist simulation"
   "DR-18", "The top-level IR check, with the partitions as abstracts, draws no current for them, so the top's 2.0% share is checked on a lightly loaded grid.", "medium", "Fixed in the design. The top's sign-off configuration declares ``ptd_sc`` a hardened block, so its IR check loads each partition with the power of the partition's own workload run.", "sign-off IR drop of ``ptd_top``"
   "DR-19", "With ``m_axis_tready`` held low, an overflow cut lands just before the next frame starts. With equal pointers the writers arm, start and overflow again five core cycles (4.7 ns) later. The cut toggle can return before a ``ring_clk`` edge sees it, and ``CUTS`` then counts neither cut.", "low", "Fixed in the design. Cuts are counted in ``core_clk`` and passed to ``ring_clk`` as a 3-bit Gray count.", "``+test=tready``, which checks that ``CUTS`` grows by exactly the cuts made, two cuts within one ring cycle included"
   "DR-20", "A read of ``u_sc0`` sent in the first ring cycle after a ring reset alone reaches the node in its third cycle, while the core reset flag, whose synchronizer the ring reset clears, blocks it for five. It returns the error bit without a core reset.", "low", "Fixed in the design. The synchronizer resets to the running state, and the node still drops a request once it sees a core reset.", "``+test=reset_ring``, which reads and writes ``u_sc0`` at the fourth ``ring_clk`` edge after the release"
   "DR-21", "``rx_rst_n`` held for 10 ns during a write to ``u_sc2`` ends before the ring node sees it. The core side performs the held write after its reset, and the packet still returns the error bit.", "medium", "The specification sets the minimum length of ``rx_rst_n`` to 32 ns, by which time the node has dropped its request.", "``+test=reset_core``, ``+test=ring``"
   "DR-22", "A write to a read-only partition register returns the written data without the error bit, while the same write to the top returns the error bit.", "low", "None. The interface states both outcomes.", "``+test=latency_ring``, which writes the ID of the top and of every partition"
   "DR-23", "After the last frame of a burst the partitions keep sending the pairs between frames, so that frame grows by three beats every four cycles and ends only at the next frame start.", "low", "None. The demux sends frames back to back, and the FEC side knows the frame length.", "not tested (stated in the specification)"
   "DR-24", "In shift mode every port had a minimum input delay of 0 ps against ``scan_clk``. The sample ports reach only the D inputs of the partitions' scan flops, which ``scan_en`` deselects, but the kit's Liberty times them through its unconditioned arc. The hold buffers bought for that check cost the sample ports their full-rate setup (+0.7 ps left in run top-30).", "medium", "Fixed in the constraints. The tester holds the functional data inputs still while shifting, so their shift-mode budget lets them change no earlier than half the scan period after an edge, at both levels (``doc/interface.rst``, Scan). The hold stage that only this check needed is gone.", "sign-off timing in shift mode, scan shift simulation with the inputs toggling (runs sc-8, top-32)"
   "DR-25", "The top's outline was set by the narrowest width of its columns, not by its utilization, and the top's cells filled 37.7% of its free area against 52% (run top-30).", "medium", "Fixed in the floorplan. The width follows the planned utilization of the routed cells, and the height moves from the channels to the logic column (``doc/plan.rst``, Floorplan).", "``scripts/utilization.py``, sign-off goal ``die_area_um2`` (run top-32)"
   "DR-26", "The partition's mean clock arrival counted the driving cell that its constraints put on its clock port, about 14 ps that the top's arrival at the pin already holds, so the top aimed its own registers late and the per-sink skew of ``core_clk`` missed by 1.6 ps (run top-30).", "medium", "Fixed in the flow. The mean is written by a stage of its own without the driver and at the views' clock pin transition.", "``scripts/flat_timing.sh --clocks`` (run top-32)"
   "DR-27", "A repair stage on the routed top locked every cell that stood before it, resized ones too, so a resized gate overlapped its neighbour (DPL-0033) and the stage legalized again with every cell free.", "low", "Fixed in the flow. Resized cells are legalized with the inserted ones, and only the nets of changed cells are routed again. Each stage prints the cells that it inserted, resized and moved and the nets that it routed.", "stage logs of run top-32"
   "DR-28", "A rate switch whose pause begins 3 core cycles before a frame start loses that frame as well as the open one, which it cuts. No symbol is wrong, and the stream resumes at the frame start after. The top's RTL does the same.", "medium", "Fixed in the design with DR-32. The partitions act on the new rate at the first edge after the pause, and the writers are armed as soon as the pairs from before the pause have passed.", "``+test=ratechange`` (the case with the demux at the old rate through the pause), ``scripts/rate_switch.py``"
   "DR-29", "``ring_in_ready`` and ``m_axis_tvalid`` are registers that the synchronous reset clears only at the first clock edge of a reset, so a packet offered when ``ring_rst_n`` falls halfway between ``ring_clk`` edges is taken and lost, and a beat is taken 712 ps after ``host_rst_n`` falls.", "medium", "Fixed in the design. The synchronized resets assert at once and gate ``ring_in_ready``, ``ring_out_valid`` and ``m_axis_tvalid``.", "``+test=reset_ring``, ``+test=reset_host``"
   "DR-30", "A cut at which every write pointer equals the lead and the lead is even writes no cut word, so the packer closes the frame at the next start flag and delivers a truncated frame without the bad-frame bit (6 to 10 of 16 mid-frame rate switches, 1 to 4 overflow cuts a run).", "high", "Fixed in the design. The writers fill to the next even pointer past the lead, taken in the first cut cycle, so every cut writes at least one cut word.", "``+test=ratechange``, ``+test=tready``"
   "DR-31", "Stage 12 steps the NCO only for a valid pair. A frame on the odd pair phase after an even one leaves a cycle without a pair, and each change of pair phase moves r1 by one sample against the phase, so the NCO ends half a pair step off (17 degrees at half rate and 50 MHz) and the loop loses lock for good.", "high", "Fixed in the design. The NCO steps in every cycle, and the lookup takes the phase of r1 half a step earlier for an odd pair.", "``+test=ratecarrier``, ``model/check_model.py``"
   "DR-32", "After a rate switch the writers are armed again at once, because the quiet window counts from the last frame start. A frame whose first word is captured up to five words after the pause is written whole, with its first pairs derotated before the partitions act on the new rate (40 wrong symbols at one word after the pause into half rate), and a frame that started just before the pause is written whole as well.", "high", "Fixed in the design. Each pause has a fixed length, 7 ``rx_clk_f`` cycles into half rate and 4 out of it. The partitions take the rate select without a synchronizer and step the NCO by the whole pause at the first edge after it. After a rate cut the writers are armed when the last pairs from before the pause have passed, and an odd pair across the pause never starts a frame.", "``+test=ratechange`` (frames starting from 6 words before to 16 after the pause), ``model/check_model.py``"
   "DR-33", "``rx_clk_h`` rising 15 ps before every second ``rx_clk_f`` edge makes the synchronizer of the half-rate enable take the change one edge early, so pauses of 6 and 7 ``rx_clk_f`` periods are counted as 5 and 6, and the pause out of half rate is 3 against the fixed count of 4. Nothing timed the relation.", "high", "Fixed in the design. Every signal between the receive clocks changes on a falling edge and is taken half a period later, every such path keeps its setup and hold checks, and the shift-mode delay stage leaves the flops alone. The pauses no longer need a count (DR-32).", "``+test=ratecarrier`` with ``rx_clk_h`` 15 ps early and late, sign-off timing"
   "DR-34", "A host reset of minimum length inside the pause of a switch into half rate restarts the reader against write pointers that no ``core_clk`` edge has cleared, and beats of a frame already sent come out again.", "high", "Fixed in the design. The host side of the crossing also waits for its reset to return from ``core_clk``.", "``+test=reset_host``"
   "DR-35", "A ring reset that falls during a partition access cleared the node's buffer while the partition, delayed by a rate switch's pause, could still decode the address and data at its access edge.", "medium", "Fixed in the design. The buffer has no reset, so address, direction and data stay until the acknowledge has fallen.", "assertion in ``+test=reset_ring``"
