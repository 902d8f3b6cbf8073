# ECO pin access: kept wires that the detailed router cannot take up again
#
# The ECO keeps the wires of every net that it does not change. In its
# search-and-repair passes the detailed router takes up the nets in the box of
# each worker, a block of global-route cells. It counts as a net's pins those
# on whose shape one of the net's wire ends or vias stands inside the box, and
# for each of them it needs an access point of that pin inside the same box;
# if there is none it stops with DRT-1231. A wire can end on its pin's shape
# in a cell that holds none of that pin's access points. In the 900 MHz top
# the router had joined a flop's scan input from its rightmost access point
# with a 3 nm stub to a wire end on the cell line at x = 80.940 um, which the
# pin's M2 shape passes by 2 nm, so a worker whose box began at that line held
# the pin but none of its access points (runs/eco_access.rst). In the first
# route no later pass took that net up again there; in the ECO one did, once
# the flop's scan-enable net was rerouted beside it.
#
# This script lists each net whose wire has such an end, and the ECO stage
# takes up those nets' wires too (flow/eco.tcl), so that the router joins
# their pins at access points again. It reads the routed database and the
# access points that the router stored in it, and fails when a connected
# pin's master pin has no stored access point, since the rule cannot be
# judged for it.
#
# The router takes only the access points of the instance's own class, which
# the database does not give per class. A point of another class can lie
# just across the cell line, as in the 1 GHz top at d2a2136 (east_word[66]_reg
# and east_word[71]_reg), so a net is also listed when the wire's points on
# one of its pins do not all lie in every cell that holds one of them: the
# access point that the wire came from is one of those points.
#
# Usage: openroad -python flow/eco_access.py  (BUILD_DIR in the environment,
# ECO_ACCESS_INPUT and ECO_ACCESS_OUTPUT optional; writes one net a line)
# or make report-eco-access-LEVEL

import bisect
import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
source = os.environ.get("ECO_ACCESS_INPUT", f"{build}/route.odb")
output = os.environ.get("ECO_ACCESS_OUTPUT", f"{build}/eco_access.txt")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

grid = block.getGCellGrid()
if grid is None:
    sys.exit("eco_access: the database has no global-route cell grid")
lines_x = sorted(grid.getGridX())
lines_y = sorted(grid.getGridY())
if len(lines_x) < 2 or len(lines_y) < 2:
    sys.exit("eco_access: the global-route cell grid is empty")


def spans(lines, value):
    """Indexes of the cells whose closed span holds value: two on a line."""
    index = bisect.bisect_right(lines, value) - 1
    found = []
    for cell in (index - 1, index):
        if 0 <= cell < len(lines) - 1 and lines[cell] <= value <= lines[cell + 1]:
            found.append(cell)
    if index == len(lines) - 1 and lines[index] == value:
        found.append(index - 1)
    return found


# Access points of each master pin, in the master's coordinates, over all the
# classes of instance that the router formed
access = {}
for point in block.getAccessPoints():
    mpin = point.getMPin()
    if mpin is None:
        continue
    key = (mpin.getMaster().getName(), mpin.getMTerm().getName())
    xy = point.getPoint()
    x, y = (xy[0], xy[1]) if isinstance(xy, (list, tuple)) else (xy.getX(), xy.getY())
    access.setdefault(key, set()).add((x, y, point.getLayer().getName()))
if not access:
    sys.exit("eco_access: the database holds no access points; was it routed?")


def to_chip(inst, x, y):
    """A master coordinate of a placed instance in the chip's coordinates."""
    box = inst.getBBox()
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    if orient == "R0":
        return box.xMin() + x, box.yMin() + y
    if orient == "MX":
        return box.xMin() + x, box.yMin() + height - y
    if orient == "MY":
        return box.xMin() + width - x, box.yMin() + y
    if orient == "R180":
        return box.xMin() + width - x, box.yMin() + height - y
    sys.exit(f"eco_access: instance {inst.getName()} stands in {orient}, which this script does not map")


def pin_shapes(iterm):
    """The pin's shapes in chip coordinates, by layer name."""
    inst = iterm.getInst()
    shapes = {}
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            x0, y0 = to_chip(inst, box.xMin(), box.yMin())
            x1, y1 = to_chip(inst, box.xMax(), box.yMax())
            shapes.setdefault(layer.getName(), []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return shapes


def wire_vertices(wire):
    """Path points and via places of a wire, each with its layer name."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    vertices = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            last = (point[0], point[1])
            vertices.append((last[0], last[1], layer))
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if last is not None:
                for via_layer in (via.getBottomLayer(), via.getTopLayer()):
                    vertices.append((last[0], last[1], via_layer.getName()))
            layer = decoder.getLayer().getName()
    return vertices


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


flagged = []
checked = 0
split = 0
missing = set()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    vertices = None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        key = (inst.getMaster().getName(), iterm.getMTerm().getName())
        if key not in access:
            missing.add(key)
            continue
        if vertices is None:
            vertices = wire_vertices(wire)
        shapes = pin_shapes(iterm)
        points = [to_chip(inst, x, y) + (layer,) for x, y, layer in access[key]]
        checked += 1
        bad = False
        on_pin = []
        for x, y, layer in vertices:
            if not any(inside(box, x, y) for box in shapes.get(layer, ())):
                continue
            on_pin.append((x, y))
            for column in spans(lines_x, x):
                for row in spans(lines_y, y):
                    cell = (lines_x[column], lines_y[row], lines_x[column + 1], lines_y[row + 1])
                    if not any(inside(cell, px, py) for px, py, _ in points):
                        bad = True

        # Points of the wire on the pin in different cells
        for x, y in on_pin:
            for column in spans(lines_x, x):
                for row in spans(lines_y, y):
                    cell = (lines_x[column], lines_y[row], lines_x[column + 1], lines_y[row + 1])
                    if not all(inside(cell, qx, qy) for qx, qy in on_pin):
                        bad = True
                        split += 1
        if bad:
            flagged.append(net.getName())
            break

if missing:
    names = ", ".join(f"{master}/{term}" for master, term in sorted(missing)[:10])
    sys.exit(f"eco_access: {len(missing)} connected master pins have no stored access point: {names}")
with open(output, "w") as handle:
    for name in flagged:
        handle.write(name + "\n")
print(f"eco_access: {checked} connected pins read, {len(flagged)} nets end on a pin in a cell without its access "
      f"point or across a cell line from it ({split} cells so): {' '.join(flagged[:20])}"
      f"{' ...' if len(flagged) > 20 else ''}")
