#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "flat_timing.tcl"
FAMILIES = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}
FLAVOURS = ("RVT", "LVT", "SLVT", "SRAM")
MACROS = ("fakeram_256x64", "fakeregfile_128x64")

# Leave taps, fill and decap out of a written netlist, since sta has no view of them
WRITE = """read_db {{{odb}}}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[regexp {{^(TAPCELL|FILLER|DECAP)}} [$master getName]]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {{{netlist}}}
"""

parser = argparse.ArgumentParser(description="Time the top with its tiles flat, one corner and mode per sta session.")
parser.add_argument("--top", default="mlse")
parser.add_argument("--block", default="mlse_tile")
parser.add_argument("--source", default="signoff", choices=("signoff", "flow", "place"),
                    help="signoff reads each level's sign-off netlist and parasitics, flow the flow's final ones, "
                         "place writes netlists from place.odb")
parser.add_argument("--no-parasitics", action="store_true", help="time placed netlists with ideal wires and clocks")
parser.add_argument("--mode", action="append", help="func or shift (default both)")
parser.add_argument("--corner", action="append", help="SS or FF (default both)")
parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE in place of constraints/TOP.MODE.sdc")
parser.add_argument("--run-suffix", default="", help="sign-off runs are build/signoff/LEVEL plus this, e.g. _vt or _1g_vt")
parser.add_argument("--build-root", default="build", help="build folder of the grade, e.g. build or build/1g")
parser.add_argument("--period-ps", type=int, help="clk period that the constraints read (default CLOCK_PERIOD_PS)")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--build", help="work folder (default BUILD_ROOT/checks/flat)")
arguments = parser.parse_args()


def progress(text):
    sys.stdout.write(f"[flat] {text}\n")
    sys.stdout.flush()


def stop(text):
    print(f"[flat] cannot run: {text}", flush=True)
    sys.exit(2)


started = time.time()
build_root = ROOT / arguments.build_root
build = ROOT / (arguments.build or build_root / "checks" / "flat")
build.mkdir(parents=True, exist_ok=True)
modes = arguments.mode or ["func", "shift"]
corners = arguments.corner or ["SS", "FF"]
constraints = {mode: ROOT / "constraints" / f"{arguments.top}.{mode}.sdc" for mode in modes}
for entry in arguments.sdc:
    mode, _, path = entry.partition("=")
    constraints[mode] = Path(path).resolve()
if arguments.source == "place" and not arguments.no_parasitics:
    stop("placed levels have no parasitics; give --no-parasitics to time them without")

# Give the constraints the grade's clk period
period_ps = arguments.period_ps or os.environ.get("CLOCK_PERIOD_PS")
if not period_ps:
    stop("no clk period; give --period-ps")
progress(f"clk period {period_ps} ps")


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


# Find or write both levels' netlists, and their parasitics
netlists = {}
spefs = {}
for level in (arguments.top, arguments.block):
    if arguments.source == "signoff":
        run = ROOT / "build" / "signoff" / f"{level}{arguments.run_suffix}"
        netlists[level] = run / "layout" / "final.v"
        for corner in corners:
            spefs[level, corner] = run / "parasitics" / f"{corner}.spef"
        continue
    if arguments.source == "flow":
        netlists[level] = build_root / level / "final.v"
        for corner in corners:
            spefs[level, corner] = build_root / level / "final.spef"
        continue
    odb = build_root / level / "place.odb"
    if not odb.exists():
        stop(f"no database {shown(odb)}")
    netlists[level] = build / f"{level}_place.v"
    script = build / f"write_{level}.tcl"
    script.write_text(WRITE.format(odb=odb, netlist=netlists[level]))
    progress(f"writing {netlists[level].name} from {shown(odb)}")
    with open(build / f"write_{level}.log", "w") as log:
        if subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], stdout=log, stderr=subprocess.STDOUT).returncode:
            stop(f"write_verilog failed, see {log.name}")
needed = dict.fromkeys([*netlists.values(), *spefs.values(), *constraints.values()])
absent = [str(shown(path)) for path in needed if not path.exists()]
if absent:
    stop(f"missing {', '.join(absent)}")
if arguments.source == "flow":
    print("note: the flow extracts one SPEF, which serves both corners here", flush=True)
if arguments.no_parasitics:
    spefs = {}
    print("note: no parasitics; wires have no delay, clocks are ideal, and the slacks below are not sign-off figures", flush=True)

# Drop the condition of the clock gate's falling arc in a copy of each flop
# library. OpenSTA passes no rising edge through a gate that scan_en holds
# open, which leaves every register behind the gate untimed in shift.
library = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lib" / "NLDM"
if not library.is_dir():
    stop("FLOW_HOME does not hold the ASAP7 platform")
libraries = {}
for corner in corners:
    files = []
    for flavour in FLAVOURS:
        for family, date in FAMILIES.items():
            found = sorted(library.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{date}.lib*"))
            if not found:
                stop(f"no {corner} Liberty for {family} {flavour}")
            files.append(found[0])
    mended = []
    for path in files:
        if "_SEQ_" not in path.name:
            mended.append(path)
            continue
        text = path.read_text() if path.suffix == ".lib" else gzip.open(path, "rt").read()
        text, count = re.subn(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
        if count == 0:
            stop(f"the clock gate arc to mend is not in {path.name}")
        copy = build / "liberty" / path.name.removesuffix(".gz")
        copy.parent.mkdir(exist_ok=True)
        copy.write_text(text)
        mended.append(copy)
    for macro in MACROS:
        mended.append(library / f"{macro}.lib")
    libraries[corner] = mended


# One sta session for each mode and corner
def session(mode, corner):
    report = build / f"{mode}_{corner}.rpt"
    log = build / f"{mode}_{corner}.log"
    environment = dict(os.environ, CLOCK_PERIOD_PS=str(period_ps),
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP=arguments.top, FLAT_BLOCK=arguments.block,
                       FLAT_LIBS=" ".join(str(path) for path in libraries[corner]),
                       FLAT_TOP_NETLIST=str(netlists[arguments.top]), FLAT_BLOCK_NETLIST=str(netlists[arguments.block]),
                       FLAT_TOP_SPEF=str(spefs.get((arguments.top, corner), "")),
                       FLAT_BLOCK_SPEF=str(spefs.get((arguments.block, corner), "")),
                       FLAT_SDC=str(constraints[mode]), FLAT_REPORT=str(report))
    begun = time.time()
    progress(f"{mode} {corner}: sta session started")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SESSION)], cwd=ROOT, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    found = re.search(r"^FLAT \S+ \S+ setup (\S+) hold (\S+)", text, re.M)
    seconds = time.time() - begun
    if result.returncode != 0 or not found:
        errors = [line for line in text.splitlines() if "Error" in line or "ERROR" in line][:3]
        progress(f"{mode} {corner}: failed after {seconds:.0f} s, see {shown(log)}: {' '.join(errors)}")
        return mode, corner, None, None, seconds
    progress(f"{mode} {corner}: done in {seconds:.0f} s")
    return mode, corner, float(found.group(1)), float(found.group(2)), seconds


with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
    results = list(pool.map(lambda pair: session(*pair), [(mode, corner) for mode in modes for corner in corners]))

# Judge every slack
failed = 0
print(f"{'mode':<6} {'corner':<6} {'setup ps':>9} {'hold ps':>9}  result")
for mode, corner, setup, hold, seconds in results:
    if setup is None:
        failed += 1
        print(f"{mode:<6} {corner:<6} {'-':>9} {'-':>9}  FAIL (the session did not finish)")
        continue
    good = setup >= 0 and hold >= 0
    failed += not good
    print(f"{mode:<6} {corner:<6} {setup:>9.1f} {hold:>9.1f}  {'PASS' if good else 'FAIL'}")
seconds = time.time() - started
caveat = " without parasitics" if arguments.no_parasitics else ""
if failed:
    print(f"flat_timing: FAIL{caveat} ({failed} of {len(results)} sessions, {seconds:.0f} s)")
    sys.exit(1)
print(f"flat_timing: PASS{caveat} ({len(results)} sessions, {seconds:.0f} s)")
