# Dacite-PTD

Dacite-PTD is the Alamouti polarization-time decoder and tracker of a coherent
PON ONU receiver. Four identical subcarrier partitions (`ptd_sc`, instances
`u_sc0` to `u_sc3`) align, derotate, combine and decide the Alamouti pairs of
their subcarrier and track its channel, carrier phase and symbol timing. The
top (`ptd_top`) holds the glitch-free rate mux, the reset control, the
alignment buffer of eight two-clock SRAMs and the 256-bit AXI4-Stream packer.
The block is built in ASAP7 at 1.0625 GHz and carries 8 symbols per core cycle.

![Routed top level, run top-36](runs/ptd_top_routed.png)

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

Both levels were laid out again from this RTL, stage by stage in a fresh
build folder and not as one `make signoff` from a clean checkout:

- `ptd_sc` (run sc-11): SIGNOFF PASS. Setup +15.4 ps, hold +12.0 ps, clock
  skew 13.1 ps, IR drop 0.108%, 49,593 placed cells; every own check passes.
- `ptd_top` (run top-36, on the views of run sc-11): SIGNOFF PASS. Setup +10.3 ps and
  hold +6.5 ps over every mode and corner, on a die of 193.266 x 274.320 um
  (53,017 um2) with 2.664 um channels. The scan flush, the four-state reset,
  the flat timing (least setup +10.3 ps, least hold +6.4 ps), the per-sink
  clock insertion and the utilization check pass.
- The rate-switch netlist simulation (`scripts/rate_switch.py`) on run
  top-36: RATE SWITCH PASS at SS and FF. Ten
  switches, mid-frame and 3 cycles before a frame start, each cut only its
  open frame with no wrong symbol; the shortest phase at the rate mux output
  is 470.6 ps at SS and 470.1 ps at FF, and each partition's `rate_half` pin
  changes at least 703.9 ps (SS) and 805.9 ps (FF) before the next edge there,
  against the partition's input budget of 401.4 and 464.0 ps.

The functional data inputs take the tester's shift-mode budget: while
`scan_en` is 1 they change no earlier than half the scan period after a
`scan_clk` edge (`doc/interface.rst`, Scan). The scan shift simulation toggles
them at random in every shift cycle and still passes.

The partition's mean clock arrival, which the top's balance, repair and trim
stages aim at, is written by a stage of its own without the driving cell on
the partition's clock port (163.3 ps for `core_clk` and 180.9 ps for
`ring_clk` at SS in run sc-11). The repair stages on the routed databases
(four at the top, one in the partition) legalize only the cells that they
insert or resize, route only the nets of changed cells and print both
counts. Where the router stops on a pin without an access point (DRT-1231),
the stage drops that pin's net's wires too and routes again, at most three
times. No ECO script or metal patch of an earlier layout fell out of use, so
none is kept outside the flow. Chip integration
notes are in `doc/integration.rst`.

## Outline

The RTL was last changed at commit 0c8966d (a comment; its logic at f4a35fe). The outlines follow from the
floorplan stages, derived in the Floorplan section of `doc/plan.rst`: the
partition from its placed, scan-swapped and repaired area, the top from its
data flow and the planned utilization of its routed cells. Utilization is
measured by `scripts/utilization.py` on the routed databases, without
fillers:

| Level | Die width (um) | Die height (um) | Die area (um2), goal | Utilization, target |
|---|---|---|---|---|
| `ptd_sc` | 166.968 | 65.880 | 11,000, at most 11,080 | 57.9%, 58% (run sc-11) |
| `ptd_top` | 193.266 | 274.320 | 53,017, at most 53,250 | 52.1%, 52% (run top-36) |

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
| Rate-switch netlist simulation | every `core_clk` phase at least 470 ps; output resumes at the next pilot boundary with no corrupt symbol | pass at SS and FF: shortest phase 470.6 ps (SS) and 470.1 ps (FF), every switch costs only its open frame, no wrong symbol, the rate select inside every pause and within the partitions' input budget | top-36, `scripts/rate_switch.py` |
| Coverage and mutants | 90% of lines and branches | pass at both levels (`ptd_sc`: 100% of lines, 98% of branches, 29 of 30 and 20 of 20 mutants, one survivor that the specification's reset length rules out, `tb/README.rst`; `ptd_top`: 30 of 30 and 20 of 20 mutants) | sc-11, top-36, bench of commit 1021eec |
| `ptd_sc` sign-off | SIGNOFF PASS | SIGNOFF PASS | sc-11 |
| `ptd_sc` setup and hold slack | not negative | +15.4 ps, +12.0 ps | sc-11 |
| `ptd_sc` clock skew and latency (plan) | 30 ps, 240 ps | 13.1 ps, 181.8 ps | sc-11 |
| `ptd_sc` IR drop (plan share) | at most 1.0% | 0.108% | sc-11 |
| `ptd_sc` own checks | scan flush, four-state reset, flat timing, per-sink insertion | all pass; 2,525 `core_clk` sinks, 175.8 to 189.8 ps, skew 14.0 ps (42.1 ps derated) | `runs/sc-11_own_checks.txt` |
| `ptd_sc` cells | about 25,000, ceiling 50,000 | 49,593 placed, under the ceiling (sign-off counts the same; its synthesized netlist has 50,461 with buffers and ties, 47,171 without) | sc-11 |
| `ptd_top` sign-off and own checks | SIGNOFF PASS, and the checks of `ptd_sc` with the rate switch | SIGNOFF PASS; scan flush, four-state, flat timing, per-sink clocks (`core_clk` skew 26.5 ps, 83.0 ps derated with the shared path credited, against 100 ps; `host_clk` 26.6 ps against 80 ps) and the rate switch pass | `runs/top-36_own_checks.txt` |
| SLVT share | at most 35% | 33.0% (`ptd_sc`, 16,377 of 49,593 cells, counted as `scripts/utilization.py` counts them); 19.9% (`ptd_top`, 2,930 of 14,721 cells) | sc-11, top-36 |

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

The fault list of the design review has no open entry. Both levels are
signed off (runs sc-11 and top-36), and no sign-off item is pending, so the
project has no `signoff/pending` file.

The testbench's known weaknesses are listed in `tb/README.rst` (Known
weakness): among them two failures seen only with settings that the listed
runs do not use and not traced, `+test=ratechange +full_sweep` with seeds 2
and 3 (one or two wrong decisions in the first frame, before any switch) and
random initial values stopping `+test=frames` on the `update_age` assertion
of `sc_lms` within the first core cycles.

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
