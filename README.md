# Dacite-PTD

Dacite-PTD is the Alamouti polarization-time decoder and tracker of a coherent
PON ONU receiver. Four identical subcarrier partitions (`ptd_sc`, instances
`u_sc0` to `u_sc3`) align, derotate, combine and decide the Alamouti pairs of
their subcarrier and track its channel, carrier phase and symbol timing. The
top (`ptd_top`) holds the glitch-free rate mux, the reset control, the
alignment buffer of eight two-clock SRAMs and the 256-bit AXI4-Stream packer.
The block is built in ASAP7 at 1.0625 GHz and carries 8 symbols per core cycle.

![Placed top level](runs/ptd_top_placed.png)

The design is **not signed off**. Both levels are placed at full size and
their placed setup timing is within 5% of the period. Clock trees, routing,
GDS and the whole sign-off run are the next work, and the open items stand in
`signoff/pending`. The partition's cell count is twice the estimate of 25,000,
and the top's utilization is below its target, because the top logic is
smaller than estimated while its free area is set by the partition stack and
the SRAM strip.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
Slack is setup slack at SS in `full` mode with 5% OCV and the setup
uncertainty, from estimated parasitics after detailed placement.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 symbols per core cycle | 8.000 | bench `+test=workload`, commit f9bcaaf |
| LMS loop, oldest contribution | at most 11 cycles | 10 | `model/check_model.py` and the bench |
| Timing loop, pin to pin | at most 12 registers | 11 even, 12 odd | bench `+test=latency` |
| Mutants caught | 85% of 30, 70% of 20 in control | `ptd_sc` 27/30, 20/20; `ptd_top` 29/30, 20/20 | `signoff run --only mutants`, commit f9bcaaf |
| Coverage | 90% of lines and branches | above 95% at both levels | `signoff run --only coverage` |
| `ptd_sc` placed setup slack | within 5% of 941.2 ps (-47 ps) | -7.4 ps, 4 endpoints | sc-3 |
| `ptd_top` placed setup slack | within 5% of the period | +129.0 ps (`core_clk`), +160.9 ps (`host_clk`) | top-2 |
| `ptd_sc` cells | about 25,000, ceiling 50,000 | 48,564 | sc-3 |
| `ptd_top` own cells | about 14,000, ceiling 28,000 | 9,196 | top-2 |
| SLVT share | at most 35% | 33.0% (`ptd_sc`), 23.5% (`ptd_top`) | sc-3, top-2 |
| `ptd_sc` utilization | 58% | 57.1% | sc-3 |
| `ptd_top` utilization | 52% | 31.9%, open | top-2 |
| Outline | about 1.4:1, taller than wide | 198.9 x 281.9 um (1.42) | top-2 |
| Channels between partitions | at most 10 um | 6 um | top-2 |
| Clock skew, insertion, IR drop, hold | see `doc/plan.rst` | not measured before routing | |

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
on both levels, the partition flow through global placement and scan
stitching with its failure checks and the floorplan target check, the top's
synthesis, and `signoff run --early` on both levels. CI calls it from
`.ci/run`.

## Building

| Command | Result |
|---|---|
| `make place-sc` | `ptd_sc` synthesized, scan-swapped, floorplanned, placed and stitched, with reports in `build/ptd_sc/reports` |
| `make place-top` | the same for `ptd_top`, on the partition's abstract |
| `make ci-flow` | `ptd_sc` through global placement and scan, as CI runs it |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make pictures` | the layout pictures in `runs/` |
| `python3 model/gen_vectors.py` | the bench vectors in `tb/vectors` |

Every result under `build/` is rebuilt from committed files. Set `THREADS`
to pin the thread count (default 8), so that runs repeat exactly.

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
