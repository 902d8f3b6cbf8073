# Level database with every cell on SLVT

import re
import sys

from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
db = tech.getDB()

# Swap each RVT and LVT cell to its SLVT twin of the same size
swapped = 0
for inst in design.getBlock().getInsts():
    name = inst.getMaster().getName()
    if not re.search(r"_ASAP7_75t_(R|L)$", name) or name.startswith("TAPCELL"):
        continue
    twin = db.findMaster(re.sub(r"_(R|L)$", "_SL", name))
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"swapped {swapped} cells to SLVT")
design.writeDb(target)
