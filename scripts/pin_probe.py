# Probe of one placed instance in a routed database: each signal pin's net,
# whether that net has wires, the pin's shapes and stored access points in the
# master's coordinates, the preferred access point, and the points of the
# net's wire within 50 nm of the instance. Used for runs/eco_access.rst.
#
# Usage: openroad -python -no_init scripts/pin_probe.py --odb DB --inst NAME
# (NAME as the database holds it, brackets escaped with a backslash)

import argparse
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--inst", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return "%.3f" % (value / dbu)


def xy(point):
    return (point[0], point[1]) if isinstance(point, (list, tuple)) else (point.getX(), point.getY())


inst = block.findInst(args.inst)
if inst is None:
    sys.exit(f"pin_probe: no instance {args.inst}")
box = inst.getBBox()
print(f"inst {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
      f"bbox {um(box.xMin())} {um(box.yMin())} {um(box.xMax())} {um(box.yMax())}")

grid = block.getGCellGrid()
if grid is not None:
    near_x = [um(x) for x in grid.getGridX() if box.xMin() - 2 * dbu <= x <= box.xMax() + 2 * dbu]
    near_y = [um(y) for y in grid.getGridY() if box.yMin() - 2 * dbu <= y <= box.yMax() + 2 * dbu]
    print(f"global-route cell lines: x {' '.join(near_x)}; y {' '.join(near_y)}")

points_by_pin = {}
for point in block.getAccessPoints():
    mpin = point.getMPin()
    if mpin is not None and mpin.getMaster().getName() == inst.getMaster().getName():
        x, y = xy(point.getPoint())
        points_by_pin.setdefault(mpin.getMTerm().getName(), set()).add((x, y, point.getLayer().getName()))

reach = 50 * dbu // 1000
for iterm in inst.getITerms():
    mterm = iterm.getMTerm()
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = iterm.getNet()
    wire = net.getWire() if net is not None else None
    print(f"pin {mterm.getName()} net {net.getName() if net else '-'} wire {wire is not None}")
    for mpin in mterm.getMPins():
        for shape in mpin.getGeometry():
            print(f"  shape {shape.getTechLayer().getName()} {um(shape.xMin())} {um(shape.yMin())} "
                  f"{um(shape.xMax())} {um(shape.yMax())} (master)")
    stored = sorted(points_by_pin.get(mterm.getName(), ()))
    print(f"  access points (master, all classes): "
          + " ".join(f"{um(x)},{um(y)}@{layer}" for x, y, layer in stored))
    preferred = []
    for point in iterm.getPrefAccessPoints():
        x, y = xy(point.getPoint())
        preferred.append(f"{um(x)},{um(y)}@{point.getLayer().getName()}")
    print(f"  preferred (master): {' '.join(preferred)}")
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    found = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            last = xy(decoder.getPoint())
            if (box.xMin() - reach <= last[0] <= box.xMax() + reach
                    and box.yMin() - reach <= last[1] <= box.yMax() + reach):
                found.append(f"{um(last[0])},{um(last[1])}@{layer}")
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if last is not None and (box.xMin() - reach <= last[0] <= box.xMax() + reach
                                     and box.yMin() - reach <= last[1] <= box.yMax() + reach):
                found.append(f"{via.getName()}@{um(last[0])},{um(last[1])}")
            layer = decoder.getLayer().getName()
    print(f"  wire near the instance: {' '.join(found)}")
