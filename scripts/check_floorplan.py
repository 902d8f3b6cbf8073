# Floorplan and scan target check

import argparse
import fnmatch
import os
import sys
import tomllib

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import settings

# Targets of the specification for each level
TARGETS = {
    "mlse_tile": {
        "utilization": 0.59,
        "sides": {"south": ["*"]},
        "layers": {"south": "M5"},
        "channel_um": None,
    },
    "mlse": {
        "utilization": None,
        "sides": {"south": ["eq_*", "det_*", "clk"], "west": ["ring_*", "scan_*", "rst_n"]},
        "layers": {},
        "channel_um": 10.0,
    },
}
SRAMS = ("fakeram*", "fakeregfile*")
SUPPLIES = ("POWER", "GROUND")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--settings", required=True, nargs="+",
                    help="settings files of the level and grade, later ones taking precedence")
parser.add_argument("--limits", required=True)
parser.add_argument("--routed", action="store_true", help="hold utilization to the target itself")
arguments = parser.parse_args()

settings_files = " ".join(arguments.settings).split()
config = settings.read(" ".join(settings_files))
with open(arguments.limits, "rb") as handle:
    limits = tomllib.load(handle)

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
level = block.getName()
target = TARGETS[level]
failures = []


def report(name, good, detail):
    print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
    if not good:
        failures.append(name)


def microns(value):
    return value / dbu


def area(box):
    return microns(box.dx()) * microns(box.dy())


# utilization
if target["utilization"] is None:
    report("utilization", True, f"no target for {level}")
else:
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getName().startswith(("FILLER", "DECAP")):
            used += microns(master.getWidth()) * microns(master.getHeight())
    utilization = used / area(core)
    setting = settings.number(config, "utilization")
    report("utilization", abs(setting - target["utilization"]) < 1e-6,
           f"settings {setting:.2f}, target {target['utilization']:.2f}")
    if arguments.routed:
        report("utilization", abs(utilization - target["utilization"]) <= 0.02,
               f"routed {100 * utilization:.1f}% against {100 * target['utilization']:.0f}%")
    else:
        report("utilization", utilization <= target["utilization"],
               f"{100 * utilization:.1f}% before the tree, at most {100 * target['utilization']:.0f}%")

# keep-outs between the tiles of the top
blocks = sorted((inst for inst in block.getInsts()
                 if inst.getMaster().isBlock() and not fnmatch.fnmatch(inst.getMaster().getName(), SRAMS[0])
                 and not fnmatch.fnmatch(inst.getMaster().getName(), SRAMS[1])),
                key=lambda inst: inst.getBBox().xMin())
if target["channel_um"] is None:
    report("keep-outs", not blocks, f"{len(blocks)} hardened blocks in {level}")
else:
    outline = settings.read(os.path.join(os.path.dirname(settings_files[0]), config["outline"][0]))
    setting = settings.number(outline, "tile_channel")
    report("keep-outs", setting <= target["channel_um"],
           f"settings channel {setting:.1f} um, at most {target['channel_um']:.1f} um")
    gaps = [microns(right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(blocks, blocks[1:])]
    rows = {inst.getBBox().yMin() for inst in blocks}
    report("keep-outs", bool(gaps) and all(0 < gap <= target["channel_um"] for gap in gaps) and len(rows) == 1,
           f"{len(blocks)} tiles in {len(rows)} row(s), channels {', '.join(f'{gap:.2f}' for gap in gaps)} um")

# pin sides and layers
edges_of = {}
for edge, patterns in target["sides"].items():
    for bterm in block.getBTerms():
        if bterm.getSigType() not in SUPPLIES and any(fnmatch.fnmatch(bterm.getName(), pattern) for pattern in patterns):
            edges_of.setdefault(bterm.getName(), edge)
wrong_settings = []
for edge in config["pin_edges"]:
    for bterm in settings.expand_pins(block, config[f"pins_{edge}"]):
        if edges_of.get(bterm.getName()) != edge:
            wrong_settings.append(f"{bterm.getName()} on {edge}")
for edge, layer in target["layers"].items():
    if config.get(f"pin_layer_{edge}", [None])[0] != layer:
        wrong_settings.append(f"{edge} pins on {config.get(f'pin_layer_{edge}', ['none'])[0]}, target {layer}")
report("pins", not wrong_settings, "settings match the pin sides" if not wrong_settings
       else "settings: " + "; ".join(wrong_settings[:8]))

wrong_pins = []
for name, edge in sorted(edges_of.items()):
    bterm = block.findBTerm(name)
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        wrong_pins.append(f"{name} not placed")
        continue
    for box in boxes:
        touches = {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
                   "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}
        if not touches[edge]:
            wrong_pins.append(f"{name} off the {edge} edge")
        layer = box.getTechLayer().getName()
        if edge in target["layers"] and layer != target["layers"][edge]:
            wrong_pins.append(f"{name} on {layer}")
unlisted = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in SUPPLIES and bterm.getName() not in edges_of]
wrong_pins.extend(f"{name} has no target side" for name in unlisted)
report("pins", not wrong_pins, f"{len(edges_of)} signal pins on their edges" if not wrong_pins
       else "; ".join(wrong_pins[:8]))

# macros: orientation, pins toward their logic, legal placement
def middle(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
problems = []
grid = block.getTech().getManufacturingGrid()
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    orient = inst.getOrient()
    is_sram = any(fnmatch.fnmatch(inst.getMaster().getName(), pattern) for pattern in SRAMS)
    allowed = ("R0", "MY") if is_sram else ("R0",)
    if orient not in allowed:
        problems.append(f"{name} in {orient}")
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
            and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        problems.append(f"{name} outside the core")
    if box.xMin() % grid or box.yMin() % grid:
        problems.append(f"{name} off the grid")
    if not inst.isFixed():
        problems.append(f"{name} not fixed")

    # The side that holds the signal pins must face the cells that they serve
    pins = [iterm for iterm in inst.getITerms() if iterm.getSigType() not in SUPPLIES and iterm.getNet()]
    if not pins:
        continue
    x = sum(middle(iterm.getBBox())[0] for iterm in pins) / len(pins)
    y = sum(middle(iterm.getBBox())[1] for iterm in pins) / len(pins)
    distances = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    side = min(distances, key=distances.get)

    # Each pin counts once, at the cell that drives it or the cells that it
    # drives; nets of more than 64 cells, such as the clock, say nothing
    cells = []
    for iterm in pins:
        others = [other for other in iterm.getNet().getITerms()
                  if other.getInst() != inst and not other.getInst().getMaster().isBlock()
                  and other.getInst().isPlaced()]
        if len(others) > 64:
            continue
        if iterm.isInputSignal():
            others = [other for other in others if other.isOutputSignal()]
        if others:
            points = [middle(other.getInst().getBBox()) for other in others]
            cells.append((sum(point[0] for point in points) / len(points),
                          sum(point[1] for point in points) / len(points)))
    if not cells:
        problems.append(f"{name} serves no placed cell")
        continue
    centre_x, centre_y = middle(box)
    logic_x = sum(cell[0] for cell in cells) / len(cells) - centre_x
    logic_y = sum(cell[1] for cell in cells) / len(cells) - centre_y
    toward = {"east": logic_x > 0, "west": logic_x < 0, "north": logic_y > 0, "south": logic_y < 0}
    if not toward[side]:
        problems.append(f"{name} pins face {side}, away from their logic")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            problems.append(f"{first.getName()} overlaps {second.getName()}")
report("macros", not problems, f"{len(macros)} macros legal, in N or FN, facing their logic" if not problems
       else "; ".join(problems[:8]))


# scan chains
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def next_stage(net, chain, seen):
    """Scan inputs and scan outputs that a net reaches through repeaters."""
    found = []
    queue = [net]
    while queue:
        current = queue.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName() == f"{config['scan_out_port'][0]}[{chain}]":
                found.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                found.append(iterm)
            elif inst.getMaster().isBlock() and pin == f"{config['scan_in_port'][0]}[{chain}]":
                found.append(iterm)
            elif is_repeater(inst):
                queue.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
    return found


def trace(chain):
    start = block.findBTerm(f"{config['scan_in_port'][0]}[{chain}]")
    if start is None or start.getNet() is None:
        return None, f"chain {chain} has no scan_in net"
    flops = []
    blocks_passed = 0
    net = start.getNet()
    for _ in range(200000):
        found = next_stage(net, chain, set())
        if len(found) != 1:
            where = flops[-1].getName() if flops else "scan_in"
            return None, f"chain {chain} branches or stops after {where} ({len(found)} next stages)"
        stage = found[0]
        if isinstance(stage, odb.dbBTerm):
            return (flops, blocks_passed), None
        inst = stage.getInst()
        if inst.getMaster().isBlock():
            blocks_passed += 1
            net = inst.findITerm(f"{config['scan_out_port'][0]}[{chain}]").getNet()
        else:
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
        if net is None:
            return None, f"chain {chain} ends unconnected at {inst.getName()}"
    return None, f"chain {chain} does not end"


chained = {}
chain_problems = []
block_chains = [int(index) for index in config.get("block_chains", [])]
for entry in config["scan_chains"]:
    chain = int(entry.split(":")[0])
    result, problem = trace(chain)
    if problem:
        chain_problems.append(problem)
        continue
    flops, passed = result
    for flop in flops:
        chained[flop.getName()] = chained.get(flop.getName(), 0) + 1
    if not flops:
        chain_problems.append(f"chain {chain} holds no flop")
    elif any(fnmatch.fnmatch(flops[-1].getName(), pattern) for pattern in config.get("scan_avoid_last", [])):
        chain_problems.append(f"chain {chain} ends on {flops[-1].getName()}")
    print(f"     chain {chain}: {len(flops)} flops")
for chain in block_chains:
    result, problem = trace(chain)
    if problem:
        chain_problems.append(problem)
        continue
    flops, passed = result
    if passed != len(blocks) or flops:
        chain_problems.append(f"chain {chain} passes {passed} blocks and {len(flops)} flops")
    print(f"     chain {chain}: through {passed} blocks")
scan_flops = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst)]
unchained = [name for name in scan_flops if chained.get(name) != 1]
if unchained:
    chain_problems.append(f"{len(unchained)} scan flops on no chain or on two, such as {unchained[0]}")

# Every scan enable pin on the scan enable port
enables = set()
queue = [block.findBTerm(config["scan_enable_port"][0]).getNet()]
seen = set()
while queue:
    net = queue.pop()
    if net is None or net.getId() in seen:
        continue
    seen.add(net.getId())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_scan_flop(inst) and iterm.getMTerm().getName() == "SE":
            enables.add(inst.getName())
        elif iterm.isInputSignal() and is_repeater(inst):
            queue.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
if len(enables) != len(scan_flops):
    chain_problems.append(f"{len(scan_flops) - len(enables)} scan flops without the scan enable")
report("scan", not chain_problems, f"{len(scan_flops)} scan flops on {len(config['scan_chains'])} chains"
       if not chain_problems else "; ".join(chain_problems[:6]))

# routing layers
top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"]["top_supply_layer"]
layer_problems = []
if config["max_layer"][0] != top_layer:
    layer_problems.append(f"settings route up to {config['max_layer'][0]}, target {top_layer}")
highest = block.getTech().findLayer(top_layer).getRoutingLevel()
if block.getMaxRoutingLayer() != highest:
    layer_problems.append(f"database routes up to level {block.getMaxRoutingLayer()}, target {highest}")
for bterm in block.getBTerms():
    limit = block.getTech().findLayer(supply_layer if bterm.getSigType() in SUPPLIES else top_layer).getRoutingLevel()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > limit:
                layer_problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
for net in block.getNets():
    if net.getSigType() in SUPPLIES or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > highest:
            layer_problems.append(f"net {net.getName()} on {layer.getName()}")
            break
report("layers", not layer_problems, f"signals up to {top_layer}, supplies up to {supply_layer}"
       if not layer_problems else "; ".join(layer_problems[:8]))

print(f"floorplan check: {'FAIL (' + ', '.join(dict.fromkeys(failures)) + ')' if failures else 'PASS'}")
# Leave through os._exit, since openroad's Python takes any SystemExit for a failure
sys.stdout.flush()
os._exit(1 if failures else 0)
