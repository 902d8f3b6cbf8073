# Pin order table

import argparse
import csv
import os

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()

# Find each signal pin's edge and its place along the edge
rows = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        raise SystemExit(f"{bterm.getName()} has {len(boxes)} pin shapes, not one")
    box = boxes[0]
    touches = [edge for edge, on in (("south", box.yMin() == die.yMin()), ("north", box.yMax() == die.yMax()),
                                     ("west", box.xMin() == die.xMin()), ("east", box.xMax() == die.xMax())) if on]
    if len(touches) != 1:
        raise SystemExit(f"{bterm.getName()} touches {len(touches)} edges")
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    rows.append({"pin": bterm.getName(), "edge": touches[0], "layer": box.getTechLayer().getName(),
                 "x_um": f"{x:.3f}", "y_um": f"{y:.3f}", "along": x if touches[0] in ("south", "north") else y})

# Number the pins along each edge, west to east and south to north
for edge in ("south", "north", "west", "east"):
    for order, row in enumerate(sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["along"])):
        row["order"] = order

# Write the table
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
fields = ["pin", "edge", "order", "layer", "x_um", "y_um"]
rows.sort(key=lambda row: (["south", "west", "north", "east"].index(row["edge"]), row["order"]))
with open(arguments.out, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
    writer.writeheader()
    writer.writerows(rows)
edges = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in ("south", "west", "north", "east")}
print(f"Pin order: {len(rows)} pins, " + ", ".join(f"{count} {edge}" for edge, count in edges.items() if count)
      + f", written to {arguments.out}")
