# Scan chain stitching by location

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_tracing as tracing

database, block = tracing.load(os.environ["IN_ODB"])
micron = block.getDbUnitsPerMicron()
masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}
stripe = float(os.environ.get("SCAN_STRIPE", "6")) * micron

# read the chain table: domain:scan_in:scan_out
chains = [entry.split(":") for entry in os.environ["SCAN_CHAINS"].split()]
merged = {}
for entry in os.environ.get("SCAN_DOMAINS", "").split():
    ports, name = entry.split("=")
    merged[" ".join(sorted(ports.split("+")))] = name

# read the partitions' own chains
partition_chains = {}
for path in os.environ.get("PARTITION_CHAINS", "").split():
    with open(path) as table:
        for line in table:
            fields = line.split()
            if fields and fields[0] == "chain":
                partition_chains[fields[2]] = (int(fields[3]), int(fields[4]))


def center(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def location(inst):
    return center(inst.getBBox())


def snake(nodes, start):
    """Order nodes in upright stripes, starting at the stripe nearest start and turning at each end."""
    if not nodes:
        return []
    xs = [location(node[0])[0] for node in nodes]
    low = min(xs)
    count = int((max(xs) - low) // stripe) + 1
    columns = [[] for _ in range(count)]
    for node, x in zip(nodes, xs):
        columns[int((x - low) // stripe)].append(node)
    if abs(start[0] - low) > abs(start[0] - max(xs)):
        columns.reverse()
    ys = [location(node[0])[1] for node in nodes]
    downward = abs(start[1] - max(ys)) < abs(start[1] - min(ys))
    order = []
    for column in columns:
        column.sort(key=lambda node: (location(node[0])[1], location(node[0])[0]), reverse=downward)
        order.extend(column)
        if column:
            downward = not downward
    return order


# sort the scan flops by domain
flops = [inst for inst in block.getInsts() if tracing.is_scan_flop(inst)]
domains = {inst.getName(): tracing.domain(block, inst, merged) for inst in flops}
stages = tracing.synchronizer_stages(block, flops, os.environ["NETLIST"])
later = {inst.getName() for order in stages.values() for inst in order}
print(f"scan_stitch: {len(flops)} scan flops, {len(stages)} synchronizer first stages")

unknown = sorted({name for name, domain in domains.items() if domain not in [chain[0] for chain in chains]})
if unknown:
    sys.exit(f"scan_stitch: {len(unknown)} flops outside every chain's domain, e.g. {unknown[0]} ({domains[unknown[0]]})")

table = []
for domain, scan_in, scan_out in chains:
    input_port = block.findBTerm(scan_in)
    output_port = block.findBTerm(scan_out)
    if input_port is None or output_port is None:
        sys.exit(f"scan_stitch: ports {scan_in} or {scan_out} missing")
    if input_port.getNet() is None:
        input_port.connect(odb.dbNet.create(block, scan_in))

    # follow the partitions' chains already joined in the netlist
    net = tracing.inside_input(input_port)
    segments = []
    while True:
        loads = [iterm for iterm in net.getITerms()
                 if tracing.is_macro(iterm.getInst()) and iterm.getMTerm().getName().startswith("scan_in")]
        if not loads:
            break
        pin = loads[0]
        partition = pin.getInst()
        exit_pin = partition.findITerm(pin.getMTerm().getName().replace("scan_in", "scan_out"))
        length, parity = partition_chains.get(f"{pin.getMTerm().getName().replace('scan_in_', '')}_clk", (0, 0))
        segments.append((partition.getName(), length, parity))
        net = exit_pin.getNet()
        if net is None:
            net = odb.dbNet.create(block, f"{partition.getName()}_{exit_pin.getMTerm().getName()}")
            exit_pin.connect(net)
    start = center(net.getTermBBox()) if segments else center(input_port.getBBox())

    # Keep each synchronizer's stages together. Falling-edge flops go to the middle of the chain, so
    # that neither scan port sees a half-cycle path in the functional modes.
    nodes = [[inst] + stages.get(inst.getName(), []) for inst in flops
             if domains[inst.getName()] == domain and inst.getName() not in later]
    falling = snake([node for node in nodes if tracing.edge(node[0]) == "fall"], start)
    rising = snake([node for node in nodes if tracing.edge(node[0]) == "rise"], start)
    middle = len(rising) // 2
    order = [inst for node in rising[:middle] + falling + rising[middle:] for inst in node]

    # stitch SI from the previous QN
    for inst in order:
        inst.findITerm("SI").connect(net)
        output = inst.findITerm("QN")
        if output.getNet() is None:
            output.connect(odb.dbNet.create(block, f"{inst.getName()}_QN"))
        net = output.getNet()

    # drive the scan output's port buffer from the chain's end, adding the buffer where there is none
    sink = tracing.inside_output(output_port)
    if sink is None:
        old = output_port.getNet()
        output_port.disconnect()
        buffer = odb.dbInst.create(block, masters[os.environ.get("PORT_BUFFER", "BUFx2_ASAP7_75t_L")],
                                   "output_" + re.sub(r"\W", "_", scan_out))
        x, y = location(order[-1]) if order else start
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        port_net = odb.dbNet.create(block, "output_" + re.sub(r"\W", "_", scan_out) + "_net")
        buffer.findITerm("Y").connect(port_net)
        output_port.connect(port_net)
        sink = buffer.findITerm("A")
    else:
        old = sink.getNet()
        sink.disconnect()
    sink.connect(net)

    # remove a tie that no longer drives anything
    source = tracing.driver(old)
    if source is not None and tracing.TIE.match(tracing.master_name(source.getInst())):
        if old.getITermCount() == 1 and old.getBTermCount() == 0:
            odb.dbInst.destroy(source.getInst())
            odb.dbNet.destroy(old)

    length = sum(segment[1] for segment in segments) + len(order)
    parity = (sum(segment[2] for segment in segments) + len(order)) % 2
    print(f"scan_stitch: chain {domain} {scan_in} -> {scan_out}: {length} flops "
          f"({len(segments)} partition segments, {len(order)} own), inversion parity {parity}")
    table.append(f"chain {scan_in} {domain} {length} {parity} {scan_out}")
    for partition, count, segment_parity in segments:
        table.append(f"segment {domain} {partition} {count} {segment_parity}")
    for index, inst in enumerate(order):
        table.append(f"flop {domain} {index} {tracing.edge(inst)} {inst.getName()}")

# connect the supplies of the new port buffers
block.globalConnect(False, False)

with open(os.environ["CHAIN_FILE"], "w") as output:
    output.write("# generated by flow/scripts/scan_stitch.py\n")
    output.write("# chain SCAN_IN DOMAIN LENGTH PARITY SCAN_OUT | segment DOMAIN PARTITION LENGTH PARITY | flop DOMAIN INDEX EDGE NAME\n")
    output.write("\n".join(table) + "\n")

odb.write_db(database, os.environ["OUT_ODB"])
