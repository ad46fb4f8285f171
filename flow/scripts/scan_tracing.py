# Scan netlist tracing

import re

import odb

SCAN_FLOP = re.compile(r"^SDF([HL])x\d_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^BUFx")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def master_name(inst):
    return inst.getMaster().getName()


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_scan_flop(inst):
    return SCAN_FLOP.match(master_name(inst)) is not None


def edge(inst):
    match = SCAN_FLOP.match(master_name(inst)) or PLAIN_FLOP.match(master_name(inst))
    return "fall" if match and match.group(1) == "L" else "rise"


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def port_names(net):
    return [bterm.getName() for bterm in net.getBTerms()] if net else []


def clock_ports(block, inst, depth=24):
    """Clock ports (named *clk*) that reach the clock pin of inst through buffers, gates and muxes."""
    found = set()
    seen = set()
    todo = [(inst.findITerm("CLK").getNet(), 0)]
    while todo:
        net, level = todo.pop()
        if net is None or net.getId() in seen or level > depth:
            continue
        seen.add(net.getId())
        for name in port_names(net):
            if "clk" in name:
                found.add(name)
        source = driver(net)
        if source is None:
            continue
        cell = source.getInst()
        name = master_name(cell)
        # stop at register outputs (mux enables) and at macros
        if is_macro(cell) or (SEQUENTIAL.match(name) and not CLOCK_GATE.match(name)):
            continue
        for iterm in cell.getITerms():
            if iterm.isInputSignal() and not (CLOCK_GATE.match(name) and iterm.getMTerm().getName() != "CLK"):
                todo.append((iterm.getNet(), level + 1))
    return found


def domain(block, inst, merged):
    """Clock domain of a register: its clock ports, scan_clk aside, named by the merged table."""
    ports = sorted(clock_ports(block, inst) - {"scan_clk"})
    key = " ".join(ports)
    return merged.get(key, key)


def d_sources(inst, pin="D", depth=6):
    """Registers and ports in the combinational fan-in of a register input."""
    registers = set()
    ports = set()
    seen = set()
    todo = [(inst.findITerm(pin).getNet(), 0)]
    while todo:
        net, level = todo.pop()
        if net is None or net.getId() in seen or level > depth:
            continue
        seen.add(net.getId())
        ports.update(port_names(net))
        source = driver(net)
        if source is None:
            continue
        cell = source.getInst()
        if SEQUENTIAL.match(master_name(cell)) or is_macro(cell):
            registers.add(cell.getName())
            continue
        for iterm in cell.getITerms():
            if iterm.isInputSignal():
                todo.append((iterm.getNet(), level + 1))
    return registers, ports


def synchronizer_paths(netlist):
    """Instance paths of cdc_sync and reset_sync, read from the module names of the hierarchical netlist."""
    paths = set()
    with open(netlist) as text:
        for line in text:
            match = re.match(r"^module \\?(cdc_sync|reset_sync)\$[^.\s]+\.(\S+)\s*\(", line)
            if match:
                paths.add(match.group(2))
    return paths


def hierarchy(inst):
    name = inst.getName().replace("\\", "")
    return name.rsplit("/", 1)[0].replace("/", ".") if "/" in name else ""


def synchronizer_stages(block, flops, netlist):
    """Map each synchronizer's first-stage flop to its later stages, in order."""
    paths = synchronizer_paths(netlist)
    groups = {}
    for inst in flops:
        if hierarchy(inst) in paths:
            groups.setdefault(hierarchy(inst), []).append(inst)
    stages = {}
    for members in groups.values():
        names = {inst.getName() for inst in members}
        feeds = {}
        first = []
        for inst in members:
            registers, _ = d_sources(inst)
            inside = registers & names
            if inside:
                for source in inside:
                    feeds[source] = inst
            else:
                first.append(inst)
        for inst in first:
            order = []
            step = feeds.get(inst.getName())
            while step is not None and step not in order:
                order.append(step)
                step = feeds.get(step.getName())
            stages[inst.getName()] = order
    return stages


def inside_input(bterm):
    """The net that an input port reaches inside its port buffer, if it has one."""
    net = bterm.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []
    if len(loads) == 1 and BUFFER.match(master_name(loads[0].getInst())):
        return loads[0].getInst().findITerm("Y").getNet()
    return net


def inside_output(bterm):
    """The input pin that drives an output port: its port buffer's, or the port itself."""
    net = bterm.getNet()
    source = driver(net)
    if source is not None and BUFFER.match(master_name(source.getInst())) and net.getITermCount() == 1:
        return source.getInst().findITerm("A")
    return None
