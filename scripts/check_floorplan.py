# Floorplan and scan target check

import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
import scan_tracing as tracing

# usage: check_floorplan.py LEVEL ODB CHAIN_FILE [SETTING=VALUE ...]
level, odb_path, chain_path = sys.argv[1:4]
settings = dict(item.split("=", 1) for item in sys.argv[4:])

# targets of the plan, with the tolerance that this check allows on a placed design
UTILIZATION_TOLERANCE = 4.0
TARGETS = {
    "ptd_sc": {
        "utilization": 58.0,
        "top_layer": "M5",
        "pin_layers": {"M4", "M5"},
        "sides": [
            ("west", ["rx_sample*", "ted_error*"]),
            ("east", ["sc_sym*"]),
            ("south", ["ring_out*"]),
            ("north", ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "rate_half", "ring_in*", "scan*"]),
        ],
        "chains": {"core_clk": ("scan_in_core", "scan_out_core"), "ring_clk": ("scan_in_ring", "scan_out_ring")},
    },
    "ptd_top": {
        "utilization": 52.0,
        "top_layer": "M7",
        "pin_layers": {"M4", "M5", "M6", "M7"},
        "sides": [
            ("west", ["rx_*", "ted_error*"]),
            ("east", ["host_clk", "host_rst_n", "m_axis_*"]),
            ("north", ["ring_*", "scan_*", "test_mode"]),
        ],
        "chains": {"core_clk": ("scan_in[0]", "scan_out[0]"), "host_clk": ("scan_in[1]", "scan_out[1]"),
                   "ring_clk": ("scan_in[2]", "scan_out[2]"), "rx_clk_f": ("scan_in[3]", "scan_out[3]"),
                   "rx_clk_h": ("scan_in[4]", "scan_out[4]")},
        "max_channel": 10.0,
        "sram_lane_gap": 0.0,
        "height_to_width": (1.3, 1.5),
    },
}[level]

failures = []


def check(ok, text):
    print(f"check_floorplan: {'pass' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


database, block = tracing.load(odb_path)
micron = block.getDbUnitsPerMicron()
tech = database.getTech()
die = block.getDieArea()
core = block.getCoreArea()
print(f"check_floorplan: {level} from {odb_path}")


def um(value):
    return value / micron


def area(master):
    return master.getWidth() * master.getHeight() / micron / micron


# utilization over the core less the partitions, without fillers, so that a routed database reads like a placed one
cells = sum(area(inst.getMaster()) for inst in block.getInsts()
            if inst.getMaster().getName() != "ptd_sc" and inst.getMaster().getType() != "CORE_SPACER")
partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "ptd_sc"]
free = core.dx() * core.dy() / micron / micron - sum(area(inst.getMaster()) for inst in partitions)
utilization = 100.0 * cells / free
target = TARGETS["utilization"]
check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
      f"utilization {utilization:.1f}% against {target:.0f}% +/- {UTILIZATION_TOLERANCE:.0f}")
check(abs(float(settings.get("UTILIZATION", "0")) * 100 - target) < 0.01,
      f"flow setting UTILIZATION={settings.get('UTILIZATION')} matches {target:.0f}%")

# routing layers
top_layer = TARGETS["top_layer"]
stored = tech.findRoutingLayer(block.getMaxRoutingLayer())
check(stored is not None and stored.getName() == top_layer,
      f"routing layer range of the database ends at {stored.getName() if stored else None}, target {top_layer}")
check(settings.get("MAX_LAYER") == top_layer, f"flow setting MAX_LAYER={settings.get('MAX_LAYER')}, target {top_layer}")

# pin sides by interface
wrong = []
layers = set()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    box = bterm.getBBox()
    side = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
            else "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "inside")
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            layers.add(shape.getTechLayer().getName())
    wanted = [rule_side for rule_side, patterns in TARGETS["sides"]
              if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if not wanted or wanted[0] != side:
        wrong.append(f"{name} on {side}, wanted {wanted[0] if wanted else 'no rule'}")
check(not wrong, f"pin sides by interface ({len(wrong)} wrong{': ' + ', '.join(wrong[:5]) if wrong else ''})")
check(layers <= TARGETS["pin_layers"], f"pin layers {sorted(layers)} within {sorted(TARGETS['pin_layers'])}")

# partitions, SRAMs and keep-outs of the top
if level == "ptd_top":
    height_to_width = die.dy() / die.dx()
    low, high = TARGETS["height_to_width"]
    check(low <= height_to_width <= high, f"outline {um(die.dx()):.1f} x {um(die.dy()):.1f} um, "
          f"height to width {height_to_width:.2f} within {low} to {high}")

    order = sorted(partitions, key=lambda inst: inst.getName())
    check([inst.getName() for inst in order] == ["u_sc0", "u_sc1", "u_sc2", "u_sc3"], "partitions u_sc0 to u_sc3 present")
    # the partitions stand on the west edge, beyond the column for the west pins' buffers
    west_column = float(settings.get("WEST_COLUMN", "0")) + float(settings.get("TRACK_GRID", "0"))
    for inst in order:
        box = inst.getBBox()
        check(inst.getOrient() == "R0" and 0 <= um(box.xMin() - core.xMin()) <= west_column,
              f"{inst.getName()} R0 on the west edge ({inst.getOrient()}, x {um(box.xMin()):.3f} um, "
              f"buffer column {west_column:.3f} um)")
    for upper, lower in zip(order, order[1:]):
        channel = um(upper.getBBox().yMin() - lower.getBBox().yMax())
        check(0 < channel <= TARGETS["max_channel"],
              f"channel {upper.getName()} to {lower.getName()} {channel:.2f} um, at most {TARGETS['max_channel']:.0f}")

    srams = {}
    for inst in block.getInsts():
        match = re.search(r"u_sram(\d+)_lane(\d+)", inst.getName())
        if inst.getMaster().getName() == "fakeregfile_128x64" and match:
            srams[(int(match.group(1)), int(match.group(2)))] = inst
    check(len(srams) == 8, f"{len(srams)} SRAMs found, 8 wanted")
    # one SRAM column flush with the east edge, lane 0 of each pair on lane 1, each pair facing its band
    std_cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for pair in range(4):
        lanes = [srams.get((pair, lane)) for lane in (0, 1)]
        if None in lanes:
            continue
        boxes = [lane.getBBox() for lane in lanes]
        band = order[pair].getBBox() if pair < len(order) else None
        check(all(lane.getOrient() == "R0" for lane in lanes), f"SRAM pair {pair} R0")
        check(all(box.xMax() == core.xMax() for box in boxes), f"SRAM pair {pair} flush with the east edge")
        gap = um(boxes[0].yMin() - boxes[1].yMax())
        check(abs(gap - TARGETS["sram_lane_gap"]) < 0.2 and boxes[0].xMin() == boxes[1].xMin(),
              f"SRAM pair {pair} lane 0 on lane 1, {gap:.2f} um apart, {TARGETS['sram_lane_gap']:.0f} wanted")
        middle = (boxes[1].yMin() + boxes[0].yMax()) / 2
        check(band is not None and band.yMin() <= middle <= band.yMax(),
              f"SRAM pair {pair} faces the band of u_sc{pair}")
        intruders = [inst.getName() for inst in std_cells for box in boxes
                     if inst.getBBox().xMax() > box.xMin() and inst.getBBox().xMin() < box.xMax()
                     and inst.getBBox().yMax() > box.yMin() and inst.getBBox().yMin() < box.yMax()]
        check(not intruders, f"SRAM pair {pair} free of cells ({len(intruders)} cells on it)")

# scan chains, once stitched
plain = [inst.getName() for inst in block.getInsts() if tracing.PLAIN_FLOP.match(tracing.master_name(inst))]
check(not plain, f"{len(plain)} flops left without a scan twin")


def source(net, depth=64):
    """The port name or the pin that drives a net through buffers. The placed top's scan_en tree is up to
    ten buffers deep (run top-32), so the walk allows far more."""
    for _ in range(depth):
        if net is None:
            return None
        driver = tracing.driver(net)
        if driver is None:
            return net.getBTerms()[0].getName() if net.getBTermCount() else None
        if not re.match(r"^(BUF|HB)", tracing.master_name(driver.getInst())):
            return driver
        net = driver.getInst().findITerm("A").getNet()
    return None


def source_port(net):
    found = source(net)
    return found if isinstance(found, str) else None


gates = [inst for inst in block.getInsts() if tracing.CLOCK_GATE.match(tracing.master_name(inst))]
enabled = [gate for gate in gates if source_port(gate.findITerm("SE").getNet()) == "scan_en"]
check(len(enabled) == len(gates), f"{len(enabled)} of {len(gates)} clock gates have SE on scan_en")
scan_flops = [inst for inst in block.getInsts() if tracing.is_scan_flop(inst)]
enabled = [flop for flop in scan_flops if source_port(flop.findITerm("SE").getNet()) == "scan_en"]
check(len(enabled) == len(scan_flops), f"{len(enabled)} of {len(scan_flops)} scan flops have SE on scan_en")

if os.path.exists(chain_path):
    chains = {}
    flops = {}
    with open(chain_path) as table:
        for line in table:
            fields = line.split()
            if fields and fields[0] == "chain":
                chains[fields[2]] = (fields[1], fields[5], int(fields[3]))
            elif fields and fields[0] == "flop":
                flops.setdefault(fields[1], []).append(fields[4])
    check(set(chains) == set(TARGETS["chains"]), f"one chain per domain: {sorted(chains)}")
    merged = {"rx_clk_f rx_clk_h": "core_clk"}
    listed = [name for names in flops.values() for name in names]
    check(len(listed) == len(set(listed)) == len(scan_flops),
          f"every scan flop in exactly one chain ({len(set(listed))} listed, {len(scan_flops)} in the design)")
    stages = tracing.synchronizer_stages(block, scan_flops, os.path.join(os.path.dirname(chain_path), "synth.v"))
    for domain, (scan_in, scan_out, length) in sorted(chains.items()):
        wanted = TARGETS["chains"].get(domain)
        check(wanted == (scan_in, scan_out), f"chain {domain} runs {scan_in} -> {scan_out}")
        names = flops.get(domain, [])
        insts = [block.findInst(name) for name in names]
        broken = [name for name, inst in zip(names, insts) if inst is None]
        outside = [inst.getName() for inst in insts if inst and tracing.domain(block, inst, merged) != domain]
        check(not broken and not outside, f"chain {domain}: {len(names)} flops all clocked by {domain} "
              f"({len(broken)} missing, {len(outside)} from other domains)")
        links = 0
        for previous, inst in zip(insts, insts[1:]):
            found = source(inst.findITerm("SI").getNet()) if previous and inst else None
            if found is not None and not isinstance(found, str) and found.getInst().getName() == previous.getName():
                links += 1
        check(links == max(len(insts) - 1, 0), f"chain {domain}: {links} of {max(len(insts) - 1, 0)} links from QN to SI")
        if insts and insts[0]:
            found = source(insts[0].findITerm("SI").getNet())
            starts = found == scan_in or (found is not None and not isinstance(found, str)
                                          and tracing.is_macro(found.getInst())
                                          and found.getMTerm().getName().startswith("scan_out"))
            check(starts, f"chain {domain} starts from {scan_in} or a partition's chain")
        if insts and insts[-1]:
            found = source(block.findBTerm(scan_out).getNet())
            reaches = found is not None and not isinstance(found, str) and found.getInst().getName() == insts[-1].getName()
            check(reaches, f"chain {domain} ends on {scan_out}")
            check(insts[-1].getName() not in stages, f"chain {domain} does not end on a synchronizer's first stage")
else:
    print("check_floorplan: chains not stitched yet, chain checks left out")

print(f"check_floorplan: {'FAIL, ' + str(len(failures)) + ' findings' if failures else 'pass'}")
sys.exit(1 if failures else 0)
