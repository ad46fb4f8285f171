# Scan flop swap

import os
import sys
from collections import Counter

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_tracing as tracing

database, block = tracing.load(os.environ["IN_ODB"])
masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}

# find the enable
scan_enable = block.findBTerm("scan_en")
if scan_enable is None:
    sys.exit("scan_swap: no scan_en port")
enable_net = scan_enable.getNet()
if enable_net is None:
    enable_net = odb.dbNet.create(block, "scan_en")
    scan_enable.connect(enable_net)

# swap each plain flop for its scan twin of the same drive
swapped = Counter()
kept = Counter()
for inst in list(block.getInsts()):
    name = tracing.master_name(inst)
    match = tracing.PLAIN_FLOP.match(name)
    if match is None:
        if tracing.SEQUENTIAL.match(name) and not tracing.CLOCK_GATE.match(name):
            kept[name] += 1
        continue
    edge, drive, suffix = match.groups()
    twin = masters.get(f"SDF{edge}x{drive}_{suffix}")
    if twin is None:
        sys.exit(f"scan_swap: no scan twin for {name}")
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    original = inst.getName()
    inst.rename(original + "_plain")
    scan = odb.dbInst.create(block, twin, original)
    for pin in ("CLK", "D", "QN"):
        if nets.get(pin) is not None:
            scan.findITerm(pin).connect(nets[pin])
    scan.findITerm("SE").connect(enable_net)
    odb.dbInst.destroy(inst)
    swapped[f"{name} -> {twin.getName()}"] += 1

# report the swap
for pair, count in sorted(swapped.items()):
    print(f"scan_swap: {count:6d} {pair}")
for name, count in sorted(kept.items()):
    print(f"scan_swap: {count:6d} {name} kept (no scan twin)")
print(f"scan_swap: {sum(swapped.values())} flops swapped, {sum(kept.values())} registers kept")

odb.write_db(database, os.environ["OUT_ODB"])
