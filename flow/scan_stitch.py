# Scan chain stitching

import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings

config = settings.read(os.environ["SETTINGS"])
build = os.environ["BUILD_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/global_place.odb")
block = design.getBlock()


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def driver(net):
    """The instance terminal or port that drives a net."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def clock_source(inst):
    """The port whose clock reaches this flop, through buffers and gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        source = driver(net) if net is not None else None
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        cell = source.getInst()
        upstream = cell.findITerm("CLK") or single_input(cell)
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def u_order(flops, edge):
    """Out from the pin edge along one half of the group and back along the
    other, so that a chain starts and ends near its pins."""
    across = 0 if edge in ("south", "north") else 1
    along = 1 - across
    middle = sorted(center(flop)[across] for flop in flops)[len(flops) // 2] if flops else 0
    out = [flop for flop in flops if center(flop)[across] < middle]
    back = [flop for flop in flops if center(flop)[across] >= middle]
    out.sort(key=lambda flop: center(flop)[along])
    back.sort(key=lambda flop: -center(flop)[along])
    return out + back


def port_edge(name):
    for edge in config["pin_edges"]:
        for token in config[f"pins_{edge}"]:
            if token == name:
                return edge
    raise SystemExit(f"port {name} is on no edge")


def scan_port(name, index):
    bterm = block.findBTerm(f"{name}[{index}]")
    if bterm is None:
        raise SystemExit(f"no port {name}[{index}]")
    return bterm


def sweep(net):
    """Remove the tie and buffers that held a scan output low, once they
    drive nothing."""
    while net is not None and not net.getBTerms() and not any(iterm.isInputSignal() for iterm in net.getITerms()):
        source = driver(net)
        odb.dbNet_destroy(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return
        cell = source.getInst()
        if not cell.getMaster().getName().startswith(("BUF", "TIE")):
            raise SystemExit(f"{cell.getName()} drives a scan output in the RTL")
        upstream = single_input(cell)
        net = upstream.getNet() if upstream is not None else None
        odb.dbInst_destroy(cell)


scan_enable = block.findBTerm(config["scan_enable_port"][0]).getNet()
in_port = config["scan_in_port"][0]
out_port = config["scan_out_port"][0]
avoid_last = config.get("scan_avoid_last", [])
edge = port_edge(in_port)

# Group the scan flops by their clock port
domains = {}
for inst in block.getInsts():
    if is_scan_flop(inst):
        domains.setdefault(clock_source(inst), []).append(inst)
chains = {}
for entry in config["scan_chains"]:
    index, clock = entry.split(":")
    chains.setdefault(clock, []).append(int(index))
unassigned = set(domains) - set(chains)
if unassigned:
    raise SystemExit(f"scan flops on clocks without a chain: {sorted(map(str, unassigned))}")

for clock, indices in chains.items():
    flops = sorted(domains.get(clock, []), key=lambda flop: center(flop)[0 if edge in ("south", "north") else 1])
    if not flops:
        raise SystemExit(f"no scan flops on {clock}")

    # Cut the domain into equal strips across the pin edge, one a chain
    for number, index in enumerate(indices):
        group = flops[number * len(flops) // len(indices):(number + 1) * len(flops) // len(indices)]
        order = u_order(group, edge)

        # Keep a synchronizer's first stage off the end of a chain
        if avoid_last and any(fnmatch.fnmatch(order[-1].getName(), pattern) for pattern in avoid_last):
            for position in range(len(order) - 2, -1, -1):
                if not any(fnmatch.fnmatch(order[position].getName(), pattern) for pattern in avoid_last):
                    order[position], order[-1] = order[-1], order[position]
                    break

        # Stitch scan_in, each QN to the next SI, and the last QN to scan_out
        previous = scan_port(in_port, index).getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"{in_port}_{index}")
            scan_port(in_port, index).connect(previous)
        for flop in order:
            flop.findITerm("SI").connect(previous)
            flop.findITerm("SE").connect(scan_enable)
            previous = flop.findITerm("QN").getNet()
            if previous is None:
                previous = odb.dbNet_create(block, f"{flop.getName()}_scan")
                flop.findITerm("QN").connect(previous)
        port = scan_port(out_port, index)
        held = port.getNet()
        port.disconnect()
        port.connect(previous)
        sweep(held)
        print(f"Scan chain {index}: {len(order)} flops on {clock}")

design.writeDb(f"{build}/stitched.odb")
