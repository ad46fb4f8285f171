# Dacite-PTD

Dacite-PTD is the Alamouti polarization-time decoder and tracker of a coherent
PON ONU receiver. Four identical subcarrier partitions (`ptd_sc`, instances
`u_sc0` to `u_sc3`) align, derotate, combine and decide the Alamouti pairs of
their subcarrier and track its channel, carrier phase and symbol timing. The
top (`ptd_top`) holds the glitch-free rate mux, the reset control, the
alignment buffer of eight two-clock SRAMs and the 256-bit AXI4-Stream packer.
The block is built in ASAP7 at 1.0625 GHz and carries 8 symbols per core cycle.

![Placed top level](runs/ptd_top_placed.png)

The design is **not signed off**. The partition `ptd_sc` is routed to GDS and
gives SIGNOFF PASS on its own (run sc-5). The top `ptd_top` is routed on the
partition's views but its detailed routing does not complete yet at the SRAM
pins (run top-3), and its open items stand in `signoff/pending`. The carrier
loops now keep their phase through a rate switch, which added the `rate_pause`
port to the partition after run sc-5, so the partition must be hardened again
before the top is built on it. The partition's
cell count is twice the estimate of 25,000, and the top's utilization is below
its target, because the top logic is smaller than estimated while its free area
is set by the partition stack and the SRAM strip.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
Routed figures are the sign-off command's, over every mode and corner, with
extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 symbols per core cycle | 8.000 | bench `+test=workload`, sc-5 |
| LMS loop, oldest contribution | at most 11 cycles | 10 | `model/check_model.py` and the bench |
| Timing loop, pin to pin | at most 12 registers | 11 even, 12 odd | bench `+test=latency` |
| Rate switch with a carrier offset | no corrupt symbol | no wrong symbol (RTL simulation) | bench `+test=ratecarrier` |
| Rate-switch netlist simulation | every `core_clk` phase at least 470 ps | 469.5 ps low phase at full rate (placed top, SS), open | `scripts/rate_switch.py` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 100% | sc-5 |
| Coverage | 90% of lines and branches | 100% lines, 96.8% branches | sc-5 |
| `ptd_sc` sign-off | SIGNOFF PASS | PASS | sc-5 |
| `ptd_sc` setup and hold slack | not negative | +20.0 ps, +8.3 ps | sc-5 |
| `ptd_sc` clock skew and latency (plan) | 30 ps, 240 ps | 22.4 ps, 192.2 ps | sc-5 |
| `ptd_sc` IR drop (plan share) | at most 1.0% | 0.108% | sc-5 |
| `ptd_sc` own checks | scan flush, four-state reset, flat timing, per-sink insertion | all pass; 2523 `core_clk` sinks, 176.1 to 188.9 ps, skew 12.8 ps (41.4 ps derated) | `runs/sc-5_own_checks.txt` |
| `ptd_sc` cells | about 25,000, ceiling 50,000 | 49,195 placed | sc-5 |
| `ptd_top` own cells | about 14,000, ceiling 28,000 | 9,196 placed (before the clock tree) | top-2 |
| SLVT share | at most 35% | 33.0% (`ptd_sc`), 23.5% (`ptd_top`) | sc-3, top-2 |
| `ptd_sc` utilization | 58% | 57.9% | sc-5 |
| `ptd_top` utilization | 52% | below 32%, open | top-2 |
| Outline | about 1.4:1, taller than wide | 210.9 x 281.9 um (1.34), not frozen | top-3 |
| Channels between partitions | at most 10 um | 6.084 um | top-3 |
| `core_clk` and `host_clk` skew and insertion, top IR drop | see `doc/plan.rst` | not signed off yet | |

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
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make pictures` | the layout pictures in `runs/` |
| `python3 model/gen_vectors.py` | the bench vectors in `tb/vectors` |

Every result under `build/` is rebuilt from committed files. Set `THREADS`
(or `SC_THREADS` and `TOP_THREADS`) to pin the thread count (default 8), so
that runs repeat exactly.

The project's own checks of the routed netlists run outside CI:

| Command | Check |
|---|---|
| `python3 scripts/scan_shift.py --level ptd_sc` (or `ptd_top`) | a pattern flushed through every scan chain |
| `python3 scripts/four_state.py --level ptd_sc` (or `ptd_top`) | no control output unknown after reset, in Icarus |
| `python3 scripts/rate_switch.py` | the rate switch on the top's netlist with SDF delays at SS |

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, its vectors and simulation models |
| `model/` | the bit-accurate reference model |
| `constraints/` | SDC for each level and mode (`full`, `half`, `shift`) |
| `flow/`, `Makefile` | ORFS synthesis settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the table of runs, their records, pictures and report excerpts |
