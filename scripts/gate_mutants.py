#!/usr/bin/env python3
# Gate-rule assertions against the tile's enable mutants

import argparse
import json
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ASSERTIONS = ("gates_open_in_reset", "gates_follow_loads", "gates_follow_starts", "result_gate_follows_results")
VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--x-initial", "unique", "--x-assign", "unique",
]

parser = argparse.ArgumentParser(description="Run the tile's bench on each gate-enable mutant of the RTL.")
parser.add_argument("--design", default="designs/mlse_tile.json")
parser.add_argument("--mutants", default="tests/cases/gate_mutants.toml")
parser.add_argument("--period-ns", help="clk period of the bench (default the design's)")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=600, help="seconds for each build and each run")
parser.add_argument("--build", default="build/checks/gate_mutants")
arguments = parser.parse_args()


def progress(text):
    print(f"[gate mutants] {text}", flush=True)


def stop(text):
    print(f"[gate mutants] cannot run: {text}", flush=True)
    sys.exit(2)


# Read the design, its bench and the mutants
for name in (arguments.design, arguments.mutants):
    if not (ROOT / name).is_file():
        stop(f"missing {name}")
design = json.loads((ROOT / arguments.design).read_text())
bench = design["bench"]
mutants = tomllib.loads((ROOT / arguments.mutants).read_text())["mutant"]
if not mutants:
    stop("no mutants listed")
if shutil.which("verilator") is None:
    stop("verilator not found")
sources = [ROOT / name for name in design["files"] + bench["files"]]
models = sorted((ROOT / "models").glob("*.v")) + [ROOT / "tests" / "four_state" / "icg.v"]
for path in sources + models:
    if not path.is_file():
        stop(f"missing {path.relative_to(ROOT)}")
runs = bench["plusargs"]

# Run the bench at the design's own clk period, which must be the grade's
periods = [clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == "clk"]
if len(periods) != 1:
    stop(f"{arguments.design} gives no single clk period")
period_ns = arguments.period_ns or f"{periods[0]:g}"
if abs(float(period_ns) - periods[0]) > 1e-6:
    stop(f"the period {period_ns} ns is not the clk period of {arguments.design}, {periods[0]:g} ns")

work = ROOT / arguments.build
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)


# Copy the RTL with one edit, build the bench and run it until a run fails
def trial(name, edit):
    folder = work / name
    folder.mkdir()
    copies = []
    for path in sources:
        relative = path.relative_to(ROOT)
        copy = folder / relative
        copy.parent.mkdir(parents=True, exist_ok=True)
        text = path.read_text()
        if edit and str(relative) == edit["file"]:
            if text.count(edit["old"]) != 1:
                return name, "error", f"'{edit['old']}' is not found exactly once in {relative}"
            text = text.replace(edit["old"], edit["new"])
        copy.write_text(text)
        copies.append(str(copy))
    command = ["verilator", *VERILATOR_FLAGS, "-j", "2", "--Mdir", str(folder / "obj"), "-o", "bench",
               "--top-module", bench["top"], f"-I{folder / 'rtl'}", *map(str, models), *copies]
    with open(folder / "build.log", "w") as log:
        try:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                   timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return name, "error", "build timed out"
    if built.returncode != 0:
        return name, "error", f"build failed, see {folder / 'build.log'}"
    for index, plusargs in enumerate(runs):
        log_path = folder / f"run{index}.log"
        command = [str(folder / "obj" / "bench"), *plusargs.split(), f"+period_ns={period_ns}"]
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                        timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                return name, "error", f"{plusargs} timed out"
        # Leave out the simulator's own closing lines, which begin with a dash
        lines = [line for line in log_path.read_text(errors="replace").splitlines() if not line.startswith("- ")]
        passed = result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" \
            and not any("BENCH FAIL" in line or "Assertion failed" in line for line in lines)
        if not passed:
            fired = [assertion for assertion in ASSERTIONS
                     if any("Assertion failed" in line and assertion in line for line in lines)]
            if fired:
                return name, "caught", f"{plusargs}: {fired[0]}"
            return name, "failed", f"{plusargs} failed without a gate assertion, see {log_path}"
    return name, "passed", f"all {len(runs)} runs passed"


started = time.time()
progress(f"{len(mutants)} mutants, bench {bench['top']} with {len(runs)} runs at {period_ns} ns, {arguments.jobs} at a time")
trials = [("baseline", None)] + [(f"mutant{entry['number']}", entry) for entry in mutants]
results = {}
with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    for name, verdict, detail in pool.map(lambda item: trial(*item), trials):
        results[name] = verdict
        progress(f"{name}: {verdict}, {detail} ({time.time() - started:.0f} s)")

# The unmutated copy must pass and every mutant must trip an assertion
missed = [name for name, verdict in results.items()
          if (name == "baseline" and verdict != "passed") or (name != "baseline" and verdict != "caught")]
caught = sum(1 for name, verdict in results.items() if name != "baseline" and verdict == "caught")
progress(f"{caught} of {len(mutants)} mutants caught by the gate assertions")
if missed:
    progress(f"FAIL: {', '.join(missed)}")
    sys.exit(1)
progress("PASS")
