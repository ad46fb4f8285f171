# Dacite-PTD

Dacite-PTD is the Alamouti polarization-time decoder and tracker of a coherent
PON ONU receiver. Four identical subcarrier partitions (`ptd_sc`, instances
`u_sc0` to `u_sc3`) align, derotate, combine and decide the Alamouti pairs of
their subcarrier and track its channel, carrier phase and symbol timing. The
top (`ptd_top`) holds the glitch-free rate mux, the reset control, the
alignment buffer of eight two-clock SRAMs and the 256-bit AXI4-Stream packer.
The block is built in ASAP7 at 1.0625 GHz and carries 8 symbols per core cycle.

![Routed top level, run top-35](runs/ptd_top_routed.png)

The RTL carries the mends of the faults that simulation of the top from its
ports found at resets, cuts and rate switches (DR-19, DR-20 and DR-28 to
DR-35 of the design review, all fixed in the design). Each has a check in the
testbench, or for DR-35 an assertion in the RTL, that fails on the RTL before
its mend (commit messages from 2479fec to f4a35fe and the bench commits after
them). The main changes of behaviour are these (`doc/plan.rst`):

- A rate switch pauses `core_clk` for exactly 7 `rx_clk_f` periods into half
  rate and 4 out of it. The partitions take the rate select without a
  synchronizer and step the NCO by the whole pause at the first edge after it,
  so a frame whose first word is captured after the pause is decided right.
  The pause count and the partition port `rate_pause` are gone. `rx_clk_h`
  must rise with every second rising edge of `rx_clk_f`, and every path between
  the two clocks is timed (`doc/integration.rst`).
- The NCO steps in every core cycle and looks up r1 half a step earlier for an
  odd pair, so the carrier loop keeps its lock through pair-phase changes.
- Every cut writes at least one cut word and closes its frame with the
  bad-frame beat, and `CUTS` counts every cut in Gray code.
- The handshake outputs at the ports are low from a reset's assertion, the
  host side of the SRAM crossing waits for its reset to return from
  `core_clk`, the ring node holds a partition access through a ring reset, and
  a ring reset alone no longer blocks the partitions' nodes.

The partition was laid out again from this RTL, and the top's layout on it
was still running, both stage by stage in a fresh build folder and not as one
`make signoff` from a clean checkout. The block is not signed off:

- `ptd_sc` (run sc-10, flow of commit 7590f35): SIGNOFF FAIL on two items that
  `signoff/pending` lists, the slew of one 86-load net of `u_lms` (320.7 ps at
  SS and 336.6 ps at FF against 320 ps) and the clock skew goal (36.4 ps
  against 30 ps, with the ring clock tree 28 ps after the core clock tree).
  Setup +11.0 ps, hold +11.0 ps, IR drop 0.112%, every own check passes.
- `ptd_top` (run top-35, on the views of run sc-10): routed to GDS, with
  setup +45.5 ps and hold +13.8 ps in the flow's final report, on a die of
  193.266 x 274.320 um (53,017 um2) with 2.664 um channels. Its sign-off run
  was still going when this was written. Of the checks it had finished,
  every one passed (timing, electrical, clocks, IR, gatesim, rtl, equiv and
  others) except `crossings`: synthesis merged the rate select `sel_half`
  into the half-rate enable, whose copy it is, so the crossing list named a
  register that the netlist lacks. The list now names `u_clock.enable_half`,
  and sign-off has not run again with it. The scan flush, the four-state
  reset and the flat timing pass (least setup +11.0 ps, least hold +7.5 ps).
- The rate-switch netlist simulation (`scripts/rate_switch.py`) on run top-35
  was still running when this was written. Its RTL mode (`--rtl-top`) passes:
  every switch, mid-frame and 3 cycles before a frame start, cuts only its open
  frame, with no wrong symbol, and the rate select changes only inside a pause
  and 941.2 ps (into half rate) or 2,823.6 ps (into full rate) before the next
  edge.

The functional data inputs take the tester's shift-mode budget: while
`scan_en` is 1 they change no earlier than half the scan period after a
`scan_clk` edge (`doc/interface.rst`, Scan). The scan shift simulation toggles
them at random in every shift cycle and still passes.

The partition's mean clock arrival, which the top's balance, repair and trim
stages aim at, is written by a stage of its own without the driving cell on
the partition's clock port (163.6 ps for `core_clk` and 204.9 ps for
`ring_clk` at SS in run sc-10). The repair stages on the routed top legalize
only the cells that they insert or resize, route only the nets of changed
cells and print both counts. No ECO script or metal patch of an earlier
layout fell out of use, so none is kept outside the flow. Chip integration
notes are in `doc/integration.rst`.

## Outline

The RTL was last changed at commit f4a35fe. The outlines follow from the
floorplan stages, derived in the Floorplan section of `doc/plan.rst`: the
partition from its placed, scan-swapped and repaired area, the top from its
data flow and the planned utilization of its routed cells. Utilization is
measured by `scripts/utilization.py` on the routed databases, without
fillers:

| Level | Die width (um) | Die height (um) | Die area (um2), goal | Utilization, target |
|---|---|---|---|---|
| `ptd_sc` | 166.968 | 65.880 | 11,000, at most 11,080 | 58.9%, 58% (run sc-10) |
| `ptd_top` | 193.266 | 274.320 | 53,017, at most 53,250 | not measured yet (run top-35) |

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
Routed figures are the sign-off command's, over every mode and corner, with
extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 symbols per core cycle | 8.000 | bench `+test=workload` |
| LMS loop, oldest contribution | at most 11 cycles | 10 | `model/check_model.py` and the bench |
| Timing loop, pin to pin | at most 12 registers | 11 even, 12 odd | bench `+test=latency_ring` |
| Rate switch with a carrier offset | no corrupt symbol | no wrong symbol at 50 MHz, also across pair-phase changes and with `rx_clk_h` 15 ps early and late; frames starting from 6 words before to 16 after the pause: cut for 0 and before, whole and right after | bench `+test=ratecarrier`, `+test=ratechange` (RTL) |
| Rate-switch netlist simulation | every `core_clk` phase at least 470 ps; output resumes at the next pilot boundary with no corrupt symbol | not run on the routed top of this RTL; the RTL mode passes (no wrong symbol, every switch costs only its open frame, 470.6 ps phases, the rate select inside every pause) | `scripts/rate_switch.py --rtl-top` |
| Coverage and mutants | 90% of lines and branches | pass at both levels (`ptd_sc`: 100% of lines, 98% of branches, 29 of 30 and 20 of 20 mutants, one survivor that the specification's reset length rules out, `tb/README.rst`; `ptd_top`: 30 of 30 and 20 of 20 mutants) | sc-10, bench of commit 1021eec |
| `ptd_sc` sign-off | SIGNOFF PASS | FAIL: slew of one `u_lms` net and the clock skew goal, listed in `signoff/pending` | sc-10 (flow of commit 7590f35) |
| `ptd_sc` setup and hold slack | not negative | +11.0 ps, +11.0 ps | sc-10 |
| `ptd_sc` clock skew and latency (plan) | 30 ps, 240 ps | 36.4 ps (fail), 206.0 ps | sc-10 |
| `ptd_sc` IR drop (plan share) | at most 1.0% | 0.112% | sc-10 |
| `ptd_sc` own checks | scan flush, four-state reset, flat timing, per-sink insertion | all pass; 2,525 `core_clk` sinks, 175.3 to 189.6 ps, skew 14.3 ps (42.4 ps derated) | `runs/sc-10_own_checks.txt` |
| `ptd_sc` cells | about 25,000, 50,000 planned | 51,000 placed, 2% over the plan; 47,171 logic cells against sign-off's ceiling of 75,000 | sc-10 |
| `ptd_top` sign-off and own checks | SIGNOFF PASS, and the checks of `ptd_sc` with the rate switch | sign-off unfinished, `crossings` failed on a merged register name; scan flush, four-state and flat timing pass; rate switch and per-sink clocks unfinished | top-35 |
| SLVT share | at most 35% | 32.1% (`ptd_sc`, 16,348 of 51,000 cells, counted as `scripts/utilization.py` counts them); `ptd_top` not measured yet | sc-10 |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. It also uses
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy. `scripts/install_tools.sh` checks for them and installs the Debian
packages that the scripts call.

## Test command

    bash scripts/ci.sh

It runs the model's self-check, `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the partition flow through global placement and scan stitching
with its failure checks and the floorplan target check, the top's synthesis on
the placed partition's views, and `signoff run --early` on both levels. CI calls it from
`.ci/run`.

## Building

| Command | Result |
|---|---|
| `make place-sc` | `ptd_sc` synthesized, scan-swapped, floorplanned, placed and stitched, with reports in `build/ptd_sc/reports` |
| `make route-sc` | `ptd_sc` through clock trees, repair, routing and finish to `build/ptd_sc/final.{odb,def,v,spef,gds}` |
| `make views-sc` | the partition's abstract and its slow, typical and fast timing views, one corner a session |
| `make place-top` | `ptd_top` placed on the partition's routed views |
| `make route-top`, `make views-top` | the same stages and views for `ptd_top` |
| `make synth-top PARTITION_VIEWS=trial` | the top's synthesis on the placed partition's views, as CI runs it |
| `make ci-flow` | `ptd_sc` through global placement and scan, as CI runs it |
| `make check-floorplan` | the floorplan, utilization and scan targets of both routed levels |
| `make clock-table` | the per-sink `core_clk` and `host_clk` insertion of every clock pin of the flat top, in both functional modes at SS, in `build/timing/clock_table` |
| `make handoff` | both levels' GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/handoff` with `MANIFEST.csv`, and the top's per-mode views checked against its own timing |
| `make pictures` | the layout pictures in `runs/` |
| `python3 model/gen_vectors.py` | the bench vectors in `tests/cases` |

Every result under `build/` is rebuilt from committed files. Set `THREADS`
(or `SC_THREADS` and `TOP_THREADS`) to pin the thread count (default 8), so
that runs repeat exactly.

The project's own checks of the routed netlists run outside CI:

| Command | Check |
|---|---|
| `python3 scripts/scan_shift.py --level ptd_sc` (or `ptd_top`) | a pattern flushed through every scan chain |
| `python3 scripts/four_state.py --level ptd_sc` (or `ptd_top`) | no control output unknown after reset, in Icarus |
| `python3 scripts/rate_switch.py` | rate switches both ways, mid-frame and just before a frame start, on the top's netlist with SDF delays at SS and FF, with a carrier offset; every symbol checked and the shortest `core_clk` phases measured |
| `bash scripts/flat_timing.sh --level ptd_sc` (or `ptd_top`) | every mode at SS and FF on the flat netlist with each level's extracted parasitics, and the worst paths across a partition boundary; at the top, port budgets count from the top's own reference registers (`scripts/port_reference.tcl`) |
| `bash scripts/flat_timing.sh --clocks --level ptd_sc` (or `ptd_top`) | per-sink `core_clk` (and at the top `host_clk`) insertion and skew in the full and half modes at SS |
| `openroad -python -no_splash -exit scripts/utilization.py` | utilization as the plan defines it, channel widths and the SLVT share of each level |

## Known limitations

The fault list of the design review has no open entry. The partition's
layout of this RTL (run sc-10) still misses two sign-off items, which
`signoff/pending` lists with their figures:

- One net of `u_lms`, which a placement buffer drives into 86 pins, reaches
  320.7 ps of slew at SS and 336.6 ps at FF against the 320 ps limit.
- The clock skew goal is 36.4 ps against 30 ps, because the ring clock tree
  arrives about 28 ps after the core clock tree.

The testbench reads nothing inside the design. Where a check needs an
internal signal, it is an assertion in the RTL (`access_hold` in
`rtl/sc_regs.sv`) or part of the rate-switch netlist simulation, which
probes the rate select (`tb/README.rst`).

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and simulation models |
| `model/` | the bit-accurate reference model |
| `tests/cases/` | the bench vectors that the model writes, one folder a scenario (`tests/fixtures/` would hold files taken from elsewhere; there are none) |
| `constraints/` | SDC for each level and mode (`full`, `half`, `shift`) |
| `flow/`, `Makefile` | ORFS synthesis settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the table of runs, their records, pictures and report excerpts |
