#!/usr/bin/env python3
# Rate-switch netlist simulation of ptd_top

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
BUILD = ROOT / "build"
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("L", "R", "SL")
SRAM = "fakeregfile_128x64"
DOT = "_DOT_"
SC_RTL = ["ptd_pkg.sv", "cdc_sync.sv", "reset_sync.sv", "clock_gate.sv", "ring_node.sv", "sc_booth_recoder.sv",
          "sc_prefix_adder.sv", "sc_multiplier.sv", "sc_pair_align.sv", "sc_derotate.sv", "sc_cmult.sv",
          "sc_combiner.sv", "sc_slicer.sv", "sc_lms.sv", "sc_cpr.sv", "sc_ted.sv", "sc_regs.sv", "ptd_sc.sv"]

# Each switch is three letters. The first is m for mid-frame or the number of cycles before the next
# frame start, the second r or f for rx_clk_h rising or falling at the rx_clk_f edge that takes the
# request, and the third e or l for a request early or late in the rx_clk_f period before that edge.
# The first pair runs without a carrier, and leaves the place against the clocks free (x) while it
# measures the ring's latency. Switches alternate from full to half rate and back.
PLAN = "mxx,mxx,mre,mrl,mfe,mfl,3rl,3re,3fl,3fe"

# the kit's Liberty group, the partition's view and its clock arrival line at each ASAP7 corner
CORNERS = {
    "slow": {"kit": "SS", "view": "ptd_sc_slow.lib", "arrival": "slow", "delays": "max",
             "text": "ASAP7 SS libraries at 0.63 V and 100 C"},
    "fast": {"kit": "FF", "view": "ptd_sc_fast.lib", "arrival": "fast", "delays": "min",
             "text": "ASAP7 FF libraries at 0.77 V and 0 C"},
}

# The kit ships a second, later SIMPLE RVT view at FF. The one dated with the other views is used.
LATER_VIEW = "_250407.lib"

# Clock nets with more sinks than this have no tree yet.
TREE_FANOUT = 64

# the roots of the clock trees below the test muxes
CLOCK_ROOTS = ["u_clock/u_test_mux/u_merge", "u_clock/u_rx_f_test_mux/u_merge", "u_clock/u_rx_h_test_mux/u_merge",
               "u_clock/u_host_test_mux/u_merge", "u_clock/u_ring_test_mux/u_merge"]

PROBE_NAMES = ["rate_mux", "test_mux", "u_sc0", "u_sc1", "u_sc2", "u_sc3"]
PROBE_TEXT = {"rate_mux": "rate mux output", "test_mux": "test mux output"}

# the rate select register and the partitions' rate_half pins
SELECT_NAMES = ["u_clock", "u_sc0", "u_sc1", "u_sc2", "u_sc3"]

# The least time from a change of the rate select to the next rising edge at a partition's core_clk pin.
# The partition's constraints let rate_half arrive up to 0.4 of the core_clk period after an internal
# edge (constraints/ptd_sc_common.sdc), and its sign-off times the paths inside to the full-rate period,
# the tighter of the two. A change therefore has to reach the pin 0.6 of the full-rate period before the
# next internal edge, which comes the partition's core_clk insertion after the edge at its pin.
RX_F_PERIOD_PS = 941.2
SELECT_BUDGET_PS = 0.6 * RX_F_PERIOD_PS


def select_margin_ps(setup):
    return SELECT_BUDGET_PS - setup["core_tree_ps"]


# The shortest phase allowed at the rate mux output, where core_clk is defined: 470 ps, as the
# requirements state for the rate-switch netlist simulation.
PHASE_FLOOR_PS = 470.0

VIEWS_TCL = r"""
read_db $::env(IN_ODB)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# find a pin whether the names are flat or hierarchical
proc pin_of {path} {
  set pin [get_pins -quiet $path]
  if {[llength $pin] == 0} {
    set split [string last / $path]
    set cell [string map {/ .} [string range $path 0 [expr {$split - 1}]]]
    set pin [get_pins -quiet $cell[string range $path $split end]]
  }
  return $pin
}

# walk back from a net through inverters and buffers to the flop that drives it
proc driving_flop {net} {
  for {set step 0} {$step < 6} {incr step} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match *DF* [get_property $cell ref_name]]} {
      return $cell
    }
    set net [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
  }
  return ""
}

# find a cell's pin by its port name
proc pin_named {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[string match */$name [get_full_name $pin]]} {
      return $pin
    }
  }
  return ""
}

# name the rate mux output, the enable flops and the clock roots for the bench
set mux_pin [pin_of u_clock/u_rate_mux/u_merge/Y]
if {[llength $mux_pin] == 0} {
  puts "views: no pin u_clock/u_rate_mux/u_merge/Y"
  exit 1
}
puts "views: mux_out_net [get_full_name [get_nets -of_objects $mux_pin]]"
foreach gate {u_gate0 u_gate1} {
  set net [get_nets -of_objects [pin_of u_clock/u_rate_mux/$gate/B]]
  set cell [driving_flop $net]
  if {$cell eq ""} {
    puts "views: no flop drives the enable of u_clock/u_rate_mux/$gate"
    exit 1
  }
  puts "views: enable_flop $gate [get_full_name $cell] [get_full_name $net] [get_property $cell ref_name]"
}
foreach root $::env(CLOCK_ROOTS) {
  set pin [pin_of $root/Y]
  if {[llength $pin] == 0} {
    puts "views: no pin $root/Y"
    exit 1
  }
  set net [get_nets -of_objects $pin]
  set sinks [llength [get_pins -of_objects $net -filter "direction == input"]]
  puts "views: clock_root $root [get_full_name $net] $sinks"
}

# The rate select register drives every partition's rate_half pin through buffers alone. Its output
# pin is named, so that the probe can undo an inverted output.
foreach partition {u_sc0 u_sc1 u_sc2 u_sc3} {
  set net [get_nets -of_objects [pin_of $partition/rate_half]]
  set cell [driving_flop $net]
  if {$cell eq ""} {
    puts "views: no flop drives $partition/rate_half"
    exit 1
  }
  set pin [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  set output [get_nets -of_objects $pin]
  puts "views: select_flop $partition [get_full_name $cell] [get_full_name $output] [get_property $cell ref_name] [get_property $pin lib_pin_name]"
}

# The first flop of the request synchronizer is the one whose data does not come from the other.
set request_flops {}
set request_names {}
foreach cell [get_cells -quiet -hierarchical *u_request_sync*] {
  if {[string match *DF* [get_property $cell ref_name]] && [pin_named $cell CLK] ne ""} {
    lappend request_flops $cell
    lappend request_names [get_full_name $cell]
  }
}
set first ""
foreach cell $request_flops {
  set source [driving_flop [get_nets -of_objects [pin_named $cell D]]]
  if {$source eq "" || [lsearch -exact $request_names [get_full_name $source]] < 0} {
    set first $cell
  }
}
if {[llength $request_flops] != 2 || $first eq ""} {
  puts "views: no two-flop synchronizer found for the rate request"
  exit 1
}
puts "views: request_flop [get_full_name $first] [get_property $first ref_name]"

write_sdf -digits 3 -no_timestamp $::env(SDF_OUT)

# drop the well taps and fillers, which have no function
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    lappend masters $name
  }
}
write_verilog -remove_cells [lsort -unique $masters] $::env(NETLIST_OUT)
"""

PROBES = """// generated by scripts/rate_switch.py, do not edit
`timescale 1ps/1fs

module rate_switch_probes (
  output wire mux_out,
  output wire core_out,
  output wire enable_full,
  output wire enable_half,
  output wire request_clk,
  output wire request_d,
  output wire rate_select
);

  assign mux_out = rate_switch_tb.dut.{mux};
  assign core_out = rate_switch_tb.dut.{core};
  assign enable_full = rate_switch_tb.dut.{full};
  assign enable_half = rate_switch_tb.dut.{half};
  assign request_clk = rate_switch_tb.dut.{request_clk};
  assign request_d = rate_switch_tb.dut.{request_d};
  assign #({select_delay}) rate_select = {select_sense}rate_switch_tb.dut.{select};

endmodule
"""

# the top's RTL keeps the partitions, the SRAMs and the kit cells as boxes for the bench's models
RTL_BOXES = """(* blackbox *)
module NAND2x2_ASAP7_75t_R (input A, input B, output Y);
endmodule
(* blackbox *)
module {sram} (input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in,
  input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out);
endmodule
(* blackbox *)
module ptd_sc (input core_clk, input core_rst_n, input ring_clk, input ring_rst_n, input rate_half,
  input [32:0] rx_sample, output [9:0] ted_error, output [47:0] sc_sym,
  output sc_sym_valid, output sc_sym_sof, input ring_in_valid, input [27:0] ring_in_data, output ring_in_ready,
  output ring_out_valid, output [27:0] ring_out_data, input ring_out_ready, input scan_en, input scan_in_core,
  input scan_in_ring, output scan_out_core, output scan_out_ring);
endmodule
"""

HEADER = "// generated by scripts/rate_switch.py, do not edit\n`timescale 1ps/1fs\n"


class Failure(Exception):
    pass


def say(message):
    print(f"rate_switch: {message}", flush=True)


def shown(path):
    path = Path(path)
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


# run a tool into its log, echo the lines that show progress, and end it at the time-out
def run(name, command, folder, timeout, env=None, echo=None):
    log_path = folder / f"{name.replace(' ', '_')}.log"
    say(f"{name}: {' '.join(str(part) for part in command[:3])} ... (log {shown(log_path)})")
    started = time.time()
    lines = []
    expired = threading.Event()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen([str(part) for part in command], cwd=folder, env=env,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise Failure(f"{name} did not start: {error}")

        def expire():
            expired.set()
            process.kill()
        timer = threading.Timer(timeout, expire)
        timer.start()
        for line in process.stdout:
            log.write(line)
            log.flush()
            lines.append(line.rstrip("\n"))
            if echo and echo(line):
                print(f"  {name}: {line.rstrip()}", flush=True)
        process.wait()
        timer.cancel()
    if expired.is_set():
        raise Failure(f"{name} timed out after {timeout} s")
    if process.returncode != 0:
        for line in lines[-15:]:
            print(f"  {line}")
        raise Failure(f"{name} failed with exit code {process.returncode}")
    say(f"{name}: done in {time.time() - started:.0f} s")
    return lines


# escape a flat instance or net name for Verilog
def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# escape a flat instance name as the SDF writer does
def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def require(path):
    if not Path(path).exists():
        raise Failure(f"missing input {path}")
    return Path(path).resolve()


def choose_inputs(args, corner):
    odb = require(args.odb if args.odb else BUILD / "ptd_top" / "final.odb")
    if args.spef:
        spef = require(args.spef)
    elif args.odb:
        spef = None
    else:
        spef = require(BUILD / "ptd_top" / "final.spef")
    sc_lib = require(args.sc_lib if args.sc_lib else BUILD / "ptd_sc" / CORNERS[corner]["view"])
    arrival = None if args.sc_tree_ps else require(BUILD / "ptd_sc" / "reports" / "clock_arrival.txt")
    return odb, spef, sc_lib, arrival


def corner_libraries(corner, sc_lib):
    kit = CORNERS[corner]["kit"]
    libraries = []
    for threshold in THRESHOLDS:
        for group in CELL_GROUPS:
            pattern = f"lib/NLDM/asap7sc7p5t_{group}_{threshold}VT_{kit}_nldm_*.lib*"
            found = [path for path in sorted(PLATFORM.glob(pattern)) if LATER_VIEW not in path.name]
            if not found:
                raise Failure(f"no {kit} Liberty view for {group} {threshold}VT in {PLATFORM}")
            libraries += found
    libraries += [require(PLATFORM / "lib" / "NLDM" / f"{SRAM}.lib"), sc_lib]
    return libraries


# The kit ships its cell models for RVT only, in nanoseconds with 10 ps steps. The annotated delays are
# taken in the units of the module they belong to, so the models are set to picoseconds. The LVT and
# SLVT cells are copies under their own names, and the primitives, which several files repeat, are
# written once.
def write_cell_models(folder):
    primitives = {}
    models = []
    for group in CELL_GROUPS:
        found = sorted(PLATFORM.glob(f"verilog/stdcell/asap7sc7p5t_{group}_RVT_*.v"))
        if not found:
            raise Failure(f"no cell model for {group} in {PLATFORM}/verilog/stdcell")
        text = re.sub(r"`timescale\s+\S+", "`timescale 1ps/1fs", found[0].read_text())
        for match in re.finditer(r"\nprimitive\s+(\w+).*?\nendprimitive", text, flags=re.S):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"\nprimitive\b.*?\nendprimitive", "\n", text, flags=re.S)
        for threshold in THRESHOLDS:
            path = folder / f"cells_{group}_{threshold}.v"
            path.write_text(f"// generated by scripts/rate_switch.py from {found[0].name}, do not edit\n" +
                            re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            models.append(path)
    path = folder / "cells_primitives.v"
    path.write_text("// generated by scripts/rate_switch.py from the kit's cell models, do not edit\n" +
                    "".join(primitives.values()) + "\n")
    return [path] + models


def read_views(lines):
    views = {"enable": {}, "roots": {}, "select": {}}
    for line in lines:
        fields = line.split()
        if len(fields) < 3 or fields[0] != "views:":
            continue
        if fields[1] == "mux_out_net":
            views["mux"] = fields[2]
        elif fields[1] == "enable_flop":
            views["enable"][fields[2]] = (fields[3], fields[4], fields[5])
        elif fields[1] == "clock_root":
            views["roots"][fields[2]] = (fields[3], int(fields[4]))
        elif fields[1] == "request_flop":
            views["request"] = (fields[2], fields[3])
        elif fields[1] == "select_flop" and len(fields) == 7:
            views["select"][fields[2]] = (fields[3], fields[4], fields[5], fields[6])
    if ("mux" not in views or "request" not in views or len(views["enable"]) != 2 or
            len(views["roots"]) != len(CLOCK_ROOTS) or len(views["select"]) != 4):
        raise Failure("the timing run did not name the rate mux output, its enable flops, the clock roots, "
                      "the request flop and the rate select flop")
    flops = {entry[0] for entry in views["select"].values()}
    if len(flops) != 1:
        raise Failure("the partitions' rate_half pins come from different flops: " + ", ".join(sorted(flops)))
    return views


def split_cells(text):
    head, _, rest = text.partition("\n (CELL\n")
    cells = ["(CELL\n" + part for part in rest.split("\n (CELL\n")]
    return head, cells


def cell_field(cell, field):
    found = re.search(rf"\({field} ([^)]*)\)", cell)
    return found.group(1).strip().strip('"') if found else ""


def shift_iopaths(cell, extra_ps):
    def shift(match):
        values = [f"{float(value) + extra_ps:.3f}" if value else "" for value in match.group(1).split(":")]
        return "(" + ":".join(values) + ")"
    lines = []
    for line in cell.split("\n"):
        if "(IOPATH" in line:
            line = re.sub(r"\(([0-9.]*:[0-9.]*:[0-9.]*)\)", shift, line)
        lines.append(line)
    return "\n".join(lines)


def zero_line(line):
    return re.sub(r"\(([0-9.]*):([0-9.]*):([0-9.]*)\)",
                  lambda m: "(" + ":".join("0.000" if value else "" for value in m.groups()) + ")", line)


# Keep the delays of the top's own cells and wires. The partitions and SRAMs run as models without
# paths, so their entries go. Clock nets without a tree yet are made ideal, and one cell can be slowed.
def prepare_sdf(source, target, views, delay_instance, delay_ps, pick):
    head, cells = split_cells(source.read_text())
    ideal = {root: net for root, (net, sinks) in views["roots"].items() if sinks > TREE_FANOUT}
    ideal_drivers = {sdf_name(root) + "/Y" for root in ideal}
    kept = []
    dropped = 0
    zeroed = {root: 0 for root in ideal}
    slowed = 0
    models = {cell_field(cell, "INSTANCE") for cell in cells if cell_field(cell, "CELLTYPE") in ("ptd_sc", SRAM)}
    bus_wires = []
    port_wires = 0
    for cell in cells:
        celltype = cell_field(cell, "CELLTYPE")
        instance = cell_field(cell, "INSTANCE")
        if celltype in ("ptd_sc", SRAM):
            dropped += 1
            continue
        if instance and instance.replace("\\", "") in ideal:
            cell = re.sub(r"\(IOPATH[^\n]*", lambda match: zero_line(match.group(0)), cell)
            zeroed[instance.replace("\\", "")] += 1
        if delay_instance and instance.replace("\\", "") == delay_instance:
            cell = shift_iopaths(cell, delay_ps)
            slowed += 1
        if not instance:
            lines = []
            for line in cell.split("\n"):
                fields = line.split()
                if len(fields) > 2 and fields[0] == "(INTERCONNECT" and fields[1] in ideal_drivers:
                    line = zero_line(line)
                    zeroed[fields[1].replace("\\", "")[:-2]] += 1
                # Icarus cannot put a wire delay on one bit of a model's vector port (it stopped the
                # annotation at an SRAM's raddr_in[5] in run top-6), so those wires go, and are counted.
                if len(fields) > 2 and fields[0] == "(INTERCONNECT" and any(
                        "/" in pin and pin.rsplit("/", 1)[0] in models and pin.endswith("]") for pin in fields[1:3]):
                    bus_wires.append(max(float(value) for value in re.findall(r"[0-9]+\.[0-9]+", line)))
                    continue
                if len(fields) > 2 and fields[0] == "(INTERCONNECT" and "/" not in fields[2]:
                    port_wires += 1
                lines.append(line)
            cell = "\n".join(lines)
        kept.append(cell)
    if delay_instance and slowed != 1:
        raise Failure(f"no cell {delay_instance} in the SDF to slow down")

    # Icarus reads neither conditional paths nor timing checks and gives up on the file at them. It also
    # takes an escaped dot for a divider and cannot delay a wire into an output port of the top.
    text = head + "\n " + "\n ".join(unconditional(cell, pick) for cell in kept) + "\n"
    checks = len(re.findall(r"\n  \(TIMINGCHECK\n", text))
    text = re.sub(r"\n  \(TIMINGCHECK\n.*?\n  \)", "", text, flags=re.S)
    text = re.sub(r"\n\s*\(INTERCONNECT \S+ [^\s/]+ [^\n]*", "", text)
    text = text.replace("\\.", DOT)
    if "(COND" in text or "(TIMINGCHECK" in text:
        raise Failure("conditional paths or timing checks are left in the SDF")
    target.write_text(text)
    return {"dropped": dropped, "zeroed": zeroed, "ideal": ideal, "bus_wires": bus_wires, "port_wires": port_wires,
            "checks": checks}


# Replace the conditional paths of a cell by one path for each pair of pins where the cell has no
# unconditional one: the slowest of them for maximum delays, the fastest for minimum ones.
def unconditional(cell, pick):
    plain = set(re.findall(r"\n\s*\(IOPATH (\S+ \S+) ", cell))
    chosen = {}
    for pins, values in re.findall(r"\n\s*\(COND [^\n]*\n\s*\(IOPATH (\S+ \S+) ([^\n]*)\)\)", cell):
        if pins in plain:
            continue
        triples = [[float(value) if value else None for value in triple.split(":")]
                   for triple in re.findall(r"\(([0-9.]*:[0-9.]*:[0-9.]*)\)", values)]
        if pins in chosen:
            triples = [[pick(a, b) if a is not None and b is not None else a for a, b in zip(old, new)]
                       for old, new in zip(chosen[pins], triples)]
        chosen[pins] = triples
    cell = re.sub(r"\n\s*\(COND [^\n]*\n\s*\(IOPATH [^\n]*\)\)", "", cell)
    added = ""
    for pins, triples in chosen.items():
        values = " ".join("(" + ":".join("" if value is None else f"{value:.3f}" for value in triple) + ")"
                          for triple in triples)
        added += f"\n    (IOPATH {pins} {values})"
    if added:
        cell = cell.replace("(ABSOLUTE", "(ABSOLUTE" + added, 1)
    if re.search(r"\(ABSOLUTE\s*\)", cell):
        cell = re.sub(r"\n  \(DELAY\n   \(ABSOLUTE\s*\)\n  \)", "", cell)
    return cell


# rename the escaped identifiers with a dot as in the SDF
def undot_netlist(text):
    return re.sub(r"\\\S+", lambda match: match.group(0).replace(".", DOT), text)


# The partition's outputs leave after its own tree and output flops. The clock-to-output paths of
# u_sc0's timing view set that, the slowest for maximum delays and the fastest for minimum ones,
# measured from the partition's core_clk pin.
def partition_output_ps(sdf_text, core_tree_ps, delays):
    _, cells = split_cells(sdf_text)
    found = []
    for cell in cells:
        if cell_field(cell, "CELLTYPE") == "ptd_sc" and cell_field(cell, "INSTANCE") == "u_sc0":
            for match in re.finditer(r"\(IOPATH core_clk sc_sym\[\d+\] \(([0-9.]*):([0-9.]*):([0-9.]*)\)", cell):
                low = float(match.group(1) or match.group(3))
                high = float(match.group(3) or match.group(1))
                found.append(high if delays == "max" else low)
    if not found:
        raise Failure("the SDF has no core_clk to sc_sym path of u_sc0")
    worst = max(found) if delays == "max" else min(found)
    return max(30.0, worst - core_tree_ps)


def partition_trees(path, corner):
    trees = {}
    line_name = CORNERS[corner]["arrival"]
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[1] == line_name:
            trees[fields[0]] = float(fields[2])
    if "core_clk" not in trees or "ring_clk" not in trees:
        raise Failure(f"{path} gives no {line_name} insertion delay of core_clk and ring_clk")
    return trees["core_clk"], trees["ring_clk"]


# convert the partition RTL for the simulator
def partition_model(out):
    (out / "icg_stub.v").write_text("(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, "
                                    "output GCLK);\nendmodule\n")
    sources = " ".join(str(require(ROOT / "rtl" / name)) for name in SC_RTL)
    run("partition", ["yosys", "-q", "-p", f"read_slang --ignore-assertions icg_stub.v {sources} --top ptd_sc; hierarchy -top ptd_sc; "
                      "proc; opt_clean; rename ptd_sc ptd_sc_rtl; write_verilog -noattr ptd_sc_raw.v"], out, 600)
    (out / "ptd_sc_rtl.v").write_text(HEADER + (out / "ptd_sc_raw.v").read_text())
    sram_model = require(ROOT / "tb" / "models" / f"{SRAM}.sv")
    (out / f"{SRAM}.sv").write_text(HEADER + sram_model.read_text())
    return [out / "ptd_sc_rtl.v", out / f"{SRAM}.sv"] + write_cell_models(out)


# write the timing views of one corner and prepare the netlist, its SDF and the probes
def netlist_corner(args, corner, folder):
    odb, spef, sc_lib, arrival = choose_inputs(args, corner)
    delays = args.delay_mode or CORNERS[corner]["delays"]
    if args.sc_tree_ps:
        core_tree_ps, ring_tree_ps = args.sc_tree_ps, args.sc_tree_ps
    else:
        core_tree_ps, ring_tree_ps = partition_trees(arrival, corner)

    # write the SDF and the netlist
    env = dict(os.environ, IN_ODB=str(odb), LIB_FILES=" ".join(str(path) for path in corner_libraries(corner, sc_lib)),
               SDC=str(require(ROOT / "constraints" / "ptd_top_full.sdc")), SPEF=str(spef) if spef else "",
               PLATFORM_DIR=str(PLATFORM), CLOCK_ROOTS=" ".join(CLOCK_ROOTS),
               SDF_OUT=str(folder / "ptd_top_raw.sdf"), NETLIST_OUT=str(folder / "ptd_top_raw.v"))
    (folder / "write_views.tcl").write_text(VIEWS_TCL)
    lines = run(f"{corner} views", ["openroad", "-no_init", "-no_splash", "-threads", args.threads, "-exit",
                                    "write_views.tcl"], folder, 1800, env=env,
                echo=lambda line: line.startswith("views:"))
    views = read_views(lines)

    # prepare the SDF
    delay_instance = args.delay_instance
    if args.delay_enable == "select":
        delay_instance = views["select"]["u_sc0"][0]
    elif args.delay_enable:
        delay_instance = views["enable"]["u_gate0" if args.delay_enable == "full" else "u_gate1"][0]
    raw_sdf = (folder / "ptd_top_raw.sdf").read_text()
    output_ps = partition_output_ps(raw_sdf, core_tree_ps, delays)
    pick = max if delays == "max" else min
    sdf = prepare_sdf(folder / "ptd_top_raw.sdf", folder / "ptd_top.sdf", views, delay_instance, args.delay_ps, pick)
    for flop, net, master in list(views["enable"].values()) + [views["select"]["u_sc0"][:3]]:
        if not master.startswith("SDFL") and not master.startswith("DFFL"):
            raise Failure(f"the flop {flop} is a {master}, not a falling-edge flop")

    # name the probes
    (folder / "ptd_top.v").write_text(HEADER + undot_netlist((folder / "ptd_top_raw.v").read_text()))
    request = verilog_name(views["request"][0].replace(".", DOT))
    (folder / "probes.v").write_text(PROBES.format(
        mux=verilog_name(views["mux"].replace(".", DOT)),
        core=verilog_name(views["roots"][CLOCK_ROOTS[0]][0].replace(".", DOT)),
        full=verilog_name(views["enable"]["u_gate0"][1].replace(".", DOT)),
        half=verilog_name(views["enable"]["u_gate1"][1].replace(".", DOT)),
        request_clk=request + ".CLK", request_d=request + ".D",
        select=verilog_name(views["select"]["u_sc0"][1].replace(".", DOT)), select_delay=0,
        select_sense="!" if views["select"]["u_sc0"][3] == "QN" else ""))
    return {"corner": corner, "odb": odb, "spef": spef, "sc_lib": sc_lib, "delays": delays, "views": views,
            "sdf": sdf, "output_ps": output_ps, "core_tree_ps": core_tree_ps, "ring_tree_ps": ring_tree_ps,
            "delay_instance": delay_instance, "sdf_path": folder / "ptd_top.sdf"}


# The top's RTL runs without delays behind the same bench, to tell a fault of the design from one of
# the layout. Its outputs change at the ideal clock edge, before the partitions' internal edge, so the
# partition model holds them back by the insertion delay and 60 ps, or the partitions would take the
# rate a cycle early. With no SDF to slow a flop, --delay-enable select delays the probe of the rate
# select register instead.
def rtl_corner(args, folder):
    if args.delay_enable in ("full", "half") or args.delay_instance:
        raise Failure("the top's RTL has no SDF, so only --delay-enable select applies to it")
    design = json.loads(require(ROOT / "design.json").read_text())
    partition_only = {name for name in SC_RTL if name.startswith("sc_") or name == "ptd_sc.sv"}
    sources = " ".join(str(require(ROOT / name)) for name in design["files"] if Path(name).name not in partition_only)
    (folder / "boxes.v").write_text(RTL_BOXES.format(sram=SRAM))
    run("rtl top", ["yosys", "-q", "-p", f"read_slang --ignore-assertions boxes.v {sources} --top ptd_top; hierarchy -top ptd_top; "
                    "proc; opt_clean; write_verilog -noattr ptd_top_raw.v"], folder, 600)
    (folder / "ptd_top.v").write_text(HEADER + undot_netlist((folder / "ptd_top_raw.v").read_text()))
    core_tree_ps = args.sc_tree_ps or 170.0
    (folder / "probes.v").write_text(PROBES.format(
        mux=verilog_name(f"u_clock{DOT}rate_clk"), core="core_clk", full=verilog_name(f"u_clock{DOT}enable_full"),
        half=verilog_name(f"u_clock{DOT}enable_half"), request_clk=verilog_name(f"u_clock{DOT}u_request_sync{DOT}clk"),
        request_d=verilog_name(f"u_clock{DOT}u_request_sync{DOT}d"), select=verilog_name(f"u_clock{DOT}sel_half"),
        select_delay=args.delay_ps if args.delay_enable == "select" else 0, select_sense=""))
    return {"corner": "rtl", "delays": "max", "output_ps": 40.0, "input_ps": core_tree_ps + 60.0,
            "core_tree_ps": core_tree_ps, "ring_tree_ps": core_tree_ps, "sdf_path": None,
            "delay_instance": None, "select_delay": args.delay_enable == "select"}


def compile_and_run(args, setup, folder, common):
    corner = setup["corner"]
    bench = require(ROOT / "tb" / "netlist" / "rate_switch_tb.sv")
    files = [bench, folder / "probes.v", folder / "ptd_top.v"] + common
    run(f"{corner} compile", ["iverilog", "-g2012", "-gspecify", "-ginterconnect", f"-T{setup['delays']}",
                              "-s", "rate_switch_tb", "-o", "rate_switch.vvp"] + files, folder, 1800,
        echo=lambda line: "error" in line.lower() and "ifnone" not in line)
    plusargs = [f"+sdf={setup['sdf_path'] or 'none'}", f"+corner={corner}", f"+plan={args.plan}",
                f"+ramp_ns={args.ramp_ns}", f"+carrier_mhz={args.carrier_mhz}",
                f"+sc_core_tree_ps={setup['core_tree_ps']}", f"+sc_ring_tree_ps={setup['ring_tree_ps']}",
                f"+sc_output_ps={setup['output_ps']}", f"+sc_input_ps={setup.get('input_ps', 0.0)}",
                f"+phase_floor_ps={PHASE_FLOOR_PS}", f"+select_margin_ps={select_margin_ps(setup)}"] + \
        (["+even_lanes"] if args.even_lanes else [])
    lines = run(f"{corner} simulation", ["vvp", "-n", "rate_switch.vvp"] + plusargs, folder, args.timeout,
                echo=lambda line: (not line.startswith(("SDF WARNING", "PHASES", "SWITCH", "SELECT", "FIRST", "frame ")) and
                                   "VCD" not in line and "$finish" not in line))
    return lines


def parse_value(text):
    return None if text == "-" else float(text)


# read the bench's summary and judge it
def judge(setup, lines, plan_size):
    corner = setup["corner"]
    problems = []
    result = {"phases": {}, "switches": [], "selects": [], "first": [], "lanes": [], "verdict": None}
    for line in lines:
        fields = line.split()
        if line.startswith("PHASES ") and len(fields) == 11:
            result["phases"][(fields[1], fields[2])] = {
                "high": (parse_value(fields[4]), parse_value(fields[5])),
                "low": (parse_value(fields[7]), parse_value(fields[8])), "count": int(fields[10])}
        elif line.startswith("SWITCH "):
            pairs = fields[2:]
            if len(pairs) % 2:
                problems.append(f"unread switch line: {line}")
                continue
            switch = dict(zip(pairs[0::2], pairs[1::2]))
            switch["index"] = int(fields[1])
            result["switches"].append(switch)
        elif line.startswith("SELECT ") and len(fields) == 13:
            result["selects"].append({"index": int(fields[1]), "signal": fields[2], "changes": int(fields[4]),
                                      "inside": fields[6] == "1", "after_fall": parse_value(fields[8]),
                                      "pause": parse_value(fields[10]), "margin": parse_value(fields[12])})
        elif line.startswith("SELECT "):
            problems.append(f"unread select line: {line}")
        elif line.startswith("FIRST "):
            result["first"].append(line)
        elif line.startswith("frame ") and " subcarrier " in line:
            result["lanes"].append(line)
        elif line.startswith("RATE SWITCH BENCH"):
            result["verdict"] = line
        elif line.startswith("delay from rx_clk_f"):
            result["delays"] = [float(value) for value in re.findall(r"([0-9.]+) ps", line)]
        elif line.startswith("SDF ERROR"):
            problems.append(f"the SDF was not annotated: {line}")
    warnings = [line for line in lines if line.startswith("SDF WARNING")]
    if warnings:
        say(f"{corner}: {len(warnings)} SDF warnings, the first: {warnings[0]}")
    if result["verdict"] is None:
        problems.append("the bench ended without a verdict")
    elif result["verdict"] != "RATE SWITCH BENCH PASS":
        problems.append(result["verdict"])

    # Delays of 0 ps through the mux would mean that the SDF did not reach its cells.
    if setup["sdf_path"] and (len(result.get("delays", [])) != 2 or min(result.get("delays", [0.0])) <= 0.0):
        problems.append("the bench saw no delay through the rate mux, so the SDF was not applied")
    for window in ("all", "steady_full", "steady_half"):
        for probe in PROBE_NAMES:
            entry = result["phases"].get((window, probe))
            if entry is None or entry["count"] == 0 or None in entry["high"] + entry["low"]:
                problems.append(f"no phases measured at {probe} in the window {window}")
    low = result["phases"].get(("all", "rate_mux"))
    if low and None not in low["high"] + low["low"] and min(low["high"][0], low["low"][0]) < PHASE_FLOOR_PS:
        problems.append(f"a phase at the rate mux output is shorter than {PHASE_FLOOR_PS:.1f} ps")

    # every switch costs one frame, and together they meet rx_clk_h both ways from both sides
    if len(result["switches"]) != plan_size:
        problems.append(f"the bench reported {len(result['switches'])} switches of {plan_size}")
    met = {"half": set(), "full": set()}
    for switch in result["switches"]:
        if switch.get("lost") != "0" or switch.get("cut") == "-1" or switch.get("whole") == "-1":
            problems.append(f"switch {switch['index']} lost frames")
        if switch.get("wrong_whole") != "0" or switch.get("wrong_cut") != "0":
            problems.append(f"switch {switch['index']} delivered wrong symbols")
        if switch.get("steered") == "1":
            side = "late" if float(switch["request_ps"]) < RX_F_PERIOD_PS / 2 else "early"
            met[switch["to"]].add((switch["rx_clk_h"], side))
    for rate, classes in met.items():
        missing = {(level, side) for level in ("rising", "falling") for side in ("early", "late")} - classes
        if missing:
            problems.append(f"no switch to {rate} rate met rx_clk_h " +
                            ", ".join(f"{level} with the request {side}" for level, side in sorted(missing)))
    # The rate select changes in every switch, at the register and at every partition pin, while the rate
    # mux output is stopped low and at least 900 ps before the next rising edge at the partitions.
    seen = {(entry["index"], entry["signal"]): entry for entry in result["selects"]}
    for index in range(plan_size):
        for signal in SELECT_NAMES:
            entry = seen.get((index, signal))
            where = "the rate select register" if signal == "u_clock" else f"the rate_half pin of {signal}"
            if entry is None or entry["changes"] == 0:
                problems.append(f"switch {index}: {where} did not change")
                continue
            if entry["changes"] > 1:
                problems.append(f"switch {index}: {where} changed {entry['changes']} times")
            if not entry["inside"]:
                problems.append(f"switch {index}: {where} changed outside a pause of the rate mux output or "
                                "before its last falling edge")
            if entry["margin"] is None or entry["margin"] < select_margin_ps(setup):
                problems.append(f"switch {index}: {where} changed " +
                                ("with no rising edge after it" if entry["margin"] is None else
                                 f"{entry['margin']:.1f} ps") +
                                f" before the next rising edge at the partitions, less than {select_margin_ps(setup):.1f} ps")
    first_whole = [line for line in result["first"] if " whole " in line and line.endswith(" wrong 0")]
    if len(result["first"]) != 2 or len(first_whole) != 2:
        problems.append("the first frames after bring-up were not delivered whole and exact")
    result["problems"] = problems
    return result


# say what the simulation holds and what it leaves out
def describe(setup):
    corner = setup["corner"]
    say(f"{corner}: every phase at the rate mux output must last {PHASE_FLOOR_PS:.1f} ps or more, and every change of "
        f"the rate select must reach each partition's rate_half pin {select_margin_ps(setup):.1f} ps or more before "
        f"the next rising edge at its core_clk pin ({SELECT_BUDGET_PS:.1f} ps of budget less "
        f"{setup['core_tree_ps']:.1f} ps of insertion)")
    if corner == "rtl":
        say("rtl: the top's RTL without delays and the partitions' RTL behind an insertion delay of "
            f"{setup['core_tree_ps']:.1f} ps, their inputs from the top held back by {setup['input_ps']:.1f} ps, "
            "with the SRAMs as the bench model. This tells a fault of the design from one of the layout and signs "
            "off nothing")
        if setup["select_delay"]:
            say(f"rtl: the probe of the rate select register is delayed by {setup['delay_ps']:.0f} ps, which must "
                "make the run fail")
        return
    sdf = setup["sdf"]
    say(f"{corner}: top {shown(setup['odb'])} as its netlist with SDF delays written by OpenSTA at "
        f"{CORNERS[corner]['text']}, parasitics " +
        (f"extracted ({shown(setup['spef'])})" if setup["spef"] else "estimated from placement") +
        f", Icarus taking the {setup['delays']} of each triple (-T{setup['delays']}), no OCV derate")
    say(f"{corner}: partitions as their RTL behind the extracted insertion delays of {setup['core_tree_ps']:.1f} ps "
        f"(core_clk) and {setup['ring_tree_ps']:.1f} ps (ring_clk), outputs {setup['output_ps']:.1f} ps after that "
        f"internal edge ({shown(setup['sc_lib'])})")
    say(f"{corner}: the RTL stands for the partition's netlist because the partition's sign-off proves the two "
        "equal (signoff check rtl), which this script does not run")
    say(f"{corner}: SRAMs as the bench model {SRAM}.sv with no read delay, and the {sdf['dropped']} partition and "
        "SRAM cells left out of the SDF")
    say(f"{corner}: Icarus runs none of the {sdf['checks']} timing check blocks, so setup, hold, pulse width and "
        "metastability go unchecked")
    say(f"{corner}: conditional delays become one path for each pin pair, the " +
        ("slowest" if setup["delays"] == "max" else "fastest") + " of them")
    say(f"{corner}: {sdf['port_wires']} wire delays into the top's output ports are left out, and so are crosstalk "
        "and the skew inside the partitions")
    if sdf["bus_wires"]:
        say(f"{corner}: {len(sdf['bus_wires'])} wire delays into or out of single bits of the models' vector ports "
            f"are left out, the longest {max(sdf['bus_wires']):.1f} ps, because Icarus cannot annotate them")
    for root, net in sdf["ideal"].items():
        say(f"{corner}: {net} has {setup['views']['roots'][root][1]} sinks and no tree yet, so the "
            f"{sdf['zeroed'][root]} delays of its driver {root} and its wires are set to 0 ps")
    if setup["delay_instance"]:
        say(f"{corner}: {setup['delay_ps']:.0f} ps added to every path of {setup['delay_instance']}, "
            "which must make the run fail")


def ps_text(value):
    return "-" if value is None else f"{value:.1f}"


def report(results, seconds):
    say("each switch by corner and number, with its new rate and place, rx_clk_h at the edge that takes the "
        "request, the request's lead on that edge, the pause, the cycles from the pause to the next frame start, "
        "frames cut, whole and lost, wrong symbols in the whole frame, wrong symbols in the cut frame before and "
        "after the pause, and the shortest high and low phase in ps at the rate mux output, the test mux output "
        "and the partition pins")
    for corner, result in results.items():
        for switch in result["switches"]:
            say(f"  {corner:5} {switch['index']:>2} to {switch['to']:4} {switch['place']:8} "
                f"{switch['rx_clk_h']:7} {float(switch['request_ps']):6.1f} ps {float(switch['pause_ps']):7.1f} ps "
                f"{switch['start_after']:>4}  {switch['cut']}/{switch['whole']}/{switch['lost']}  "
                f"{switch['wrong_whole']}  {switch['wrong_cut']}/{switch['turned_cut']}  "
                f"{switch['rate_mux_high']}/{switch['rate_mux_low']}  "
                f"{switch['test_mux_high']}/{switch['test_mux_low']}  {switch['pins_high']}/{switch['pins_low']}")
    say("rate select by corner and switch, at the register and at each partition's rate_half pin, with its "
        "changes, whether they fell in a pause after the last falling edge at the rate mux output, the time from "
        "that edge, the pause between rising edges there and the least time to the next rising edge at a "
        "partition's core_clk pin, in ps")
    for corner, result in results.items():
        for entry in result["selects"]:
            say(f"  {corner:5} {entry['index']:>2} {entry['signal']:8} {entry['changes']} "
                f"{'inside' if entry['inside'] else 'OUTSIDE':7} {ps_text(entry['after_fall']):>7} "
                f"{ps_text(entry['pause']):>7} {ps_text(entry['margin']):>7}")
    say("phases by corner, window and probe, with the shortest and longest high, the shortest and longest low "
        "and the number of phases")
    for corner, result in results.items():
        for (window, probe), entry in result["phases"].items():
            text = PROBE_TEXT.get(probe, f"{probe} core_clk pin")
            high = "/".join("-" if value is None else f"{value:.1f}" for value in entry["high"])
            low = "/".join("-" if value is None else f"{value:.1f}" for value in entry["low"])
            say(f"  {corner:5} {window:11} {text:22} high {high:13} low {low:13} {entry['count']}")
    for corner, result in results.items():
        for line in result["first"] + result["lanes"]:
            say(f"  {corner:5} {line.replace('FIRST frame', 'first frame', 1)}")
    say(f"finished in {seconds:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="rate-switch netlist simulation of ptd_top")
    parser.add_argument("--corner", choices=["slow", "fast", "both"], default="both",
                        help="SS with maximum delays, FF with minimum delays, or both side by side (default)")
    parser.add_argument("--rtl-top", action="store_true", help="run the bench on the top's RTL without delays")
    parser.add_argument("--odb", help="top database (default: the routed top)")
    parser.add_argument("--spef", help="extracted parasitics (default: final.spef beside the routed top)")
    parser.add_argument("--sc-lib", help="partition timing view (default: the corner's view of the routed partition)")
    parser.add_argument("--sc-tree-ps", type=float, help="partition insertion delay instead of the report")
    parser.add_argument("--out", default=str(BUILD / "rateswitch" / "netsim"), help="build folder")
    parser.add_argument("--plan", default=PLAN, help=f"switches, three letters each (default {PLAN})")
    parser.add_argument("--carrier-mhz", type=float, default=50.0, help="carrier offset after the ramp in MHz")
    parser.add_argument("--ramp-ns", type=float, default=2000.0, help="length of the carrier offset ramp in ns")
    parser.add_argument("--even-lanes", action="store_true",
                        help="put every subcarrier on the even pair phase, so that no pair straddles a pause")
    parser.add_argument("--delay-instance", help="cell whose delays are increased, to check that the check fails")
    parser.add_argument("--delay-enable", choices=["full", "half", "select"],
                        help="slow the full- or half-rate enable flop or the rate select flop (behind the top's "
                             "RTL, select delays the probe of the rate select register)")
    parser.add_argument("--delay-ps", type=float, default=600.0, help="added delay in ps (default 600)")
    parser.add_argument("--delay-mode", choices=["max", "min"],
                        help="delays taken from the SDF (default: max at SS, min at FF)")
    parser.add_argument("--timeout", type=int, default=3600, help="time-out of each simulation in s")
    parser.add_argument("--threads", type=int, default=2, help="threads of each timing run")
    parser.add_argument("--jobs", type=int, default=2, help="corners run side by side")
    args = parser.parse_args()

    started = time.time()
    out = Path(os.path.abspath(args.out))
    out.mkdir(parents=True, exist_ok=True)
    corners = ["rtl"] if args.rtl_top else (["slow", "fast"] if args.corner == "both" else [args.corner])
    if args.sc_lib and len(corners) > 1:
        raise Failure("--sc-lib names one view, so it needs one --corner")
    for tool in ("openroad", "yosys", "iverilog", "vvp"):
        if not shutil.which(tool):
            raise Failure(f"{tool} is not installed")
    plan_size = len(re.findall(r"[m1-9][rfx][elx]", args.plan))
    say(f"plan {args.plan}: {plan_size} switches, the first pair without a carrier, the rest with a carrier offset "
        f"swept to {args.carrier_mhz:.0f} MHz over {args.ramp_ns:.0f} ns, subcarrier pair phases even " +
        ("even even even" if args.even_lanes else "odd even odd") +
        f", corners {', '.join(corners)}, {args.jobs} side by side")

    # prepare each corner and the shared models
    folders = {corner: out / corner for corner in corners}
    for folder in folders.values():
        folder.mkdir(parents=True, exist_ok=True)
    common = partition_model(out)
    setups = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for corner in corners:
            if corner == "rtl":
                futures[corner] = pool.submit(rtl_corner, args, folders[corner])
            else:
                futures[corner] = pool.submit(netlist_corner, args, corner, folders[corner])
        for corner, future in futures.items():
            setups[corner] = future.result()
            setups[corner]["delay_ps"] = args.delay_ps
    for corner in corners:
        describe(setups[corner])

    # compile and run the corners side by side
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {corner: pool.submit(compile_and_run, args, setups[corner], folders[corner], common)
                   for corner in corners}
        for corner, future in futures.items():
            try:
                results[corner] = judge(setups[corner], future.result(), plan_size)
            except Failure as error:
                failures.append(f"{corner}: {error}")
    for corner, result in results.items():
        failures += [f"{corner}: {problem}" for problem in result["problems"]]
    report(results, time.time() - started)
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        print("RATE SWITCH FAIL", flush=True)
        return 1
    print("RATE SWITCH PASS", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        say(str(error))
        print("RATE SWITCH FAIL", flush=True)
        sys.exit(1)
    except Exception as error:
        say(f"{type(error).__name__}: {error}")
        print("RATE SWITCH FAIL", flush=True)
        sys.exit(1)
