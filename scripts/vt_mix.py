# Vt mix and leakage of a level

import argparse
import os
import re
import sys
import time
from pathlib import Path

from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SLVT_MOST_PCT = 32.0
RVT_LEAST_PCT = 30.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FAMILIES = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}

parser = argparse.ArgumentParser(description="Count a level's cells by Vt flavour and report their leakage at TT.")
parser.add_argument("--odb", required=True)
parser.add_argument("--report-only", action="store_true", help="print the mix without judging it")
arguments = parser.parse_args()


def progress(text):
    print(f"[vt] {text}", flush=True)


# Leave with a status of our own, since openroad turns SystemExit into a traceback
def finish(status):
    sys.stdout.flush()
    os._exit(status)


def stop(text):
    print(f"[vt] cannot run: {text}")
    finish(2)


started = time.time()
odb = Path(arguments.odb)
if not odb.exists():
    stop(f"no database {arguments.odb}")
tech = Tech()
design = Design(tech)
progress(f"reading {arguments.odb}")
design.readDb(str(odb))
block = design.getBlock()

# Count standard cells by flavour, leaving out taps, fill, decap and macros
counts = {name: 0 for name in FLAVOURS.values()}
macros = {}
unknown = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        macros[name] = macros.get(name, 0) + 1
        continue
    if PHYSICAL.match(name):
        continue
    match = FLAVOUR.search(name)
    if match is None:
        unknown[name] = unknown.get(name, 0) + 1
        continue
    counts[FLAVOURS[match.group(1)]] += 1
if unknown:
    stop(f"cells of no known flavour: {', '.join(sorted(unknown)[:6])}")
total = sum(counts.values())
if total == 0:
    stop("the database holds no standard cell")
shares = {name: 100.0 * count / total for name, count in counts.items()}

print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
for name, count in counts.items():
    print(f"{name:<8} {count:>8} {shares[name]:>6.1f}%")
print(f"{'total':<8} {total:>8}")
for name, count in sorted(macros.items()):
    print(f"macro {name}: {count} (not counted)")

# Read every flavour's TT Liberty, and the macros' own views
progress("reading the TT Liberty of every flavour")
design.evalTclString("suppress_message STA 1212")
library = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lib" / "NLDM"
if not library.is_dir():
    stop("FLOW_HOME does not hold the ASAP7 platform")
for flavour in FLAVOURS.values():
    for family, date in FAMILIES.items():
        candidates = sorted(library.glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_{date}.lib*"))
        if not candidates:
            stop(f"no TT Liberty for {family} {flavour} under {library}")
        design.evalTclString(f"read_liberty {{{candidates[0]}}}")
views = {}
for name in macros:
    view = library / f"{name}.lib"
    if view.exists():
        design.evalTclString(f"read_liberty {{{view}}}")
        views[name] = view
unread = sorted(set(macros) - set(views))

# Check that every cell found its Liberty, so no leakage is lost
masters = {inst.getMaster().getName() for inst in block.getInsts() if not PHYSICAL.match(inst.getMaster().getName())}
unlinked = [name for name in sorted(masters - set(unread))
            if not design.evalTclString(f"get_lib_cells -quiet {{*/{name}}}").strip()]
if unlinked:
    stop(f"no TT Liberty cell for {', '.join(unlinked[:6])}")

# Report leakage at TT, standard cells and macros apart
design.evalTclString("sta::ensure_linked")
groups = design.evalTclString("sta::design_power [sta::cmd_scene]").split()
if len(groups) != 24:
    stop(f"report of design power not understood: {' '.join(groups[:8])}")
values = [float(value) for value in groups]
total_leakage, macro_leakage = values[2], values[18]
cell_leakage = total_leakage - macro_leakage
print(f"TT leakage: standard cells {cell_leakage * 1e3:.4f} mW, macros {macro_leakage * 1e3:.4f} mW")
if unread:
    print(f"note: no TT view of {', '.join(unread)}, so its leakage is left out here and reported at its own level")
if views:
    print(f"note: the macros' leakage comes from their only Liberty view ({', '.join(sorted(views))})")

# Judge the mix against the specification's Vt targets
seconds = time.time() - started
slvt = shares["SLVT"]
rvt = shares["RVT"]
print(f"SLVT {slvt:.1f}% (at most {SLVT_MOST_PCT:g}%), RVT {rvt:.1f}% (at least {RVT_LEAST_PCT:g}%)")
level = block.getName()
if arguments.report_only:
    print(f"vt_mix {level}: REPORT ({total} cells, {seconds:.0f} s)")
    finish(0)
if slvt > SLVT_MOST_PCT or rvt < RVT_LEAST_PCT:
    print(f"vt_mix {level}: FAIL ({seconds:.0f} s)")
    finish(1)
print(f"vt_mix {level}: PASS ({seconds:.0f} s)")
finish(0)
