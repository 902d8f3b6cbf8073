# Scan flop swap

import os
import re

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/pdn.odb")
block = design.getBlock()
db = tech.getDB()

# SDFH keeps the inverting output of DFFHQN, QN = !(SE ? SI : D), so the
# function is unchanged and every chain inverts at each stage.
plain = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$")
swapped = 0
for inst in list(block.getInsts()):
    match = plain.match(inst.getMaster().getName())
    if not match:
        continue
    scan = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if scan is None:
        raise SystemExit(f"no scan flop for {inst.getMaster().getName()}")

    # Rebuild the flop on the scan master under its own name
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    replacement = odb.dbInst_create(block, scan, name + "__scan")
    for pin in ("D", "CLK", "QN", "VDD", "VSS"):
        if nets.get(pin) is not None:
            replacement.findITerm(pin).connect(nets[pin])
    odb.dbInst_destroy(inst)
    replacement.rename(name)
    swapped += 1

# Reject any flop or latch left without a scan twin
storage = re.compile(r"(DFF|SDFL|DHL|DLL)")
others = [inst.getName() for inst in block.getInsts() if storage.match(inst.getMaster().getName())]
if others:
    raise SystemExit(f"flops without a scan twin: {' '.join(others[:10])}")

design.evalTclString("global_connect")
print(f"Scan swap: {swapped} flops")
design.writeDb(f"{build}/scan.odb")
