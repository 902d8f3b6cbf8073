#!/usr/bin/env python3
# Assembled gate-level bench

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = ROOT / "tests" / "scan" / "cells.v"
MACRO_MODELS = sorted((ROOT / "models").glob("*.v"))
KIT_FAMILIES = ("AO", "OA", "SIMPLE", "INVBUF")
FLAVOUR = re.compile(r"^(\s*\w+_ASAP7_75t)_(L|SL|SRAM)(?=\s)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
TILE_COPIES = 8

parser = argparse.ArgumentParser(description="Run the top's bench on the final netlists of both levels.")
parser.add_argument("--build-root", default="build", help="build folder of the grade, e.g. build or build/1g")
parser.add_argument("--top-netlist", help="default BUILD_ROOT/mlse/final.v")
parser.add_argument("--tile-netlist", help="default BUILD_ROOT/TILE/final.v")
parser.add_argument("--tile", default="mlse_tile", help="module of the hardened tile")
parser.add_argument("--design", default="design.json")
parser.add_argument("--test", action="append", default=[], help="run only this plusarg, e.g. +test=workload")
parser.add_argument("--period-ns", help="clk period of the bench (default the design's)")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=900, help="seconds for each run")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--build", help="work folder (default BUILD_ROOT/checks/gate_assembled)")
arguments = parser.parse_args()


def progress(text):
    print(f"[gate] {text}", flush=True)


def stop(text):
    print(f"[gate] cannot run: {text}", flush=True)
    sys.exit(2)


def relative(path):
    return os.path.relpath(path, ROOT) if Path(path).is_relative_to(ROOT) else str(path)


started = time.time()
build_root = ROOT / arguments.build_root
build = ROOT / (arguments.build or build_root / "checks" / "gate_assembled")
build.mkdir(parents=True, exist_ok=True)

# Collect the netlists, the bench and the models
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    stop("FLOW_HOME is not set")
kit = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
kit_files = sorted(path for family in KIT_FAMILIES for path in kit.glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
if len(kit_files) != len(KIT_FAMILIES):
    stop(f"the kit's cell models are incomplete under {kit}")
design_path = ROOT / arguments.design
if not design_path.exists():
    stop(f"no {arguments.design}")
design = json.loads(design_path.read_text())
bench = design["bench"]

# Run the bench at the design's own clk period, which must be the grade's
periods = [clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == "clk"]
if len(periods) != 1:
    stop(f"{arguments.design} gives no single clk period")
period_ns = arguments.period_ns or f"{periods[0]:g}"
if abs(float(period_ns) - periods[0]) > 1e-6:
    stop(f"the period {period_ns} ns is not the clk period of {arguments.design}, {periods[0]:g} ns")
progress(f"clk period {period_ns} ns")

package = ROOT / "rtl" / "mlse_pkg.sv"
netlists = {"top": ROOT / (arguments.top_netlist or build_root / "mlse" / "final.v"),
            "tile": ROOT / (arguments.tile_netlist or build_root / arguments.tile / "final.v")}
sources = [*netlists.values(), package, *(ROOT / name for name in bench["files"]), CELL_MODELS, *MACRO_MODELS]
absent = [str(relative(path)) for path in sources if not path.exists()]
if not MACRO_MODELS:
    absent.append("models/*.v")
if absent:
    stop(f"missing {', '.join(absent)}")
runs = arguments.test or bench["plusargs"]
not_run = [plusarg for plusarg in bench["plusargs"] if plusarg not in runs]

# Give every cell the model of its RVT twin, since flavours share a function
progress(f"reading {relative(netlists['top'])} and {relative(netlists['tile'])}")
texts = {}
for level, path in netlists.items():
    texts[level] = FLAVOUR.sub(r"\1_R", path.read_text(errors="replace"))
    (build / f"{level}_sim.v").write_text(texts[level])

# Check that the tile is the netlist's own, placed in all eight places
tile_modules = MODULE.findall(texts["tile"])
if tile_modules != [arguments.tile]:
    stop(f"the tile netlist defines {', '.join(tile_modules) or 'no module'}, not {arguments.tile} alone")
if arguments.tile in MODULE.findall(texts["top"]):
    stop(f"the top netlist defines {arguments.tile} itself")
copies = INSTANCE.findall(texts["top"]).count(arguments.tile)
if copies != TILE_COPIES:
    stop(f"the top netlist places {arguments.tile} {copies} times, not {TILE_COPIES}")

# Check that every cell has a model
defined = set()
for path in [*kit_files, CELL_MODELS, *MACRO_MODELS]:
    defined.update(MODULE.findall(path.read_text(errors="replace")))
defined.update(MODULE.findall(texts["top"]) + tile_modules)
used = set(INSTANCE.findall(texts["top"])) | set(INSTANCE.findall(texts["tile"]))
missing = sorted(used - defined - {"module"})
if missing:
    stop(f"no simulation model for {', '.join(missing[:8])}")

# Verilate the tile once as a block of its own, since eight flat copies
# make the build several times longer
progress(f"building with Verilator ({arguments.jobs} jobs), {arguments.tile} as a hierarchical block")
objects = build / "obj"
config = build / "blocks.vlt"
config.write_text(f'`verilator_config\nhier_block -module "{arguments.tile}"\n')
command = ["verilator", "--binary", "--timing", "--hierarchical", str(config), "-j", str(arguments.jobs),
           "--top-module", bench["top"], "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
           "-Mdir", str(objects), "-o", "gate_sim",
           str(package), *(str(ROOT / name) for name in bench["files"]),
           str(build / "top_sim.v"), str(build / "tile_sim.v"), str(CELL_MODELS), *map(str, MACRO_MODELS),
           *map(str, kit_files)]
image = objects / "gate_sim"
image.unlink(missing_ok=True)
building = time.time()
with open(build / "build.log", "w") as handle:
    result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=build)
if result.returncode != 0 or not image.exists():
    print("\n".join((build / "build.log").read_text(errors="replace").splitlines()[-20:]))
    print(f"[gate] FAIL build: Verilator exited with {result.returncode}, see {relative(build / 'build.log')}", flush=True)
    sys.exit(1)
progress(f"built in {time.time() - building:.0f} s")


def simulate(plusarg):
    """(plusarg, verdict, detail, seconds) of one run of the bench."""
    name = re.sub(r"\W+", "_", plusarg.lstrip("+"))
    log = build / f"run_{name}.log"

    # Start every flop and memory word at a random value
    command = [str(image), plusarg, f"+period_ns={period_ns}", f"+verilator+seed+{arguments.seed}",
               "+verilator+rand+reset+2"]
    begun = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                     timeout=arguments.timeout)
            code = process.returncode
        except subprocess.TimeoutExpired:
            return plusarg, "FAIL", f"timed out after {arguments.timeout} s", time.time() - begun
    seconds = time.time() - begun
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if code != 0:
        return plusarg, "FAIL", f"the simulation exited with {code}", seconds
    if not verdicts:
        return plusarg, "FAIL", "no BENCH line", seconds
    if verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
        return plusarg, "FAIL", failures[0] if failures else verdicts[-1], seconds
    return plusarg, "PASS", "BENCH PASS", seconds


# Run the bench, one run to a thread
progress(f"running {len(runs)} runs of {bench['top']}, {min(arguments.jobs, len(runs))} at a time")
results = {}
with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    pending = [pool.submit(simulate, plusarg) for plusarg in runs]
    for future in as_completed(pending):
        plusarg, verdict, detail, seconds = future.result()
        results[plusarg] = (verdict, detail, seconds)
        progress(f"{plusarg}: {verdict} ({detail}, {seconds:.0f} s)")

# Summarize
print(f"{'run':<22} {'result':<6} {'seconds':>7}", flush=True)
for plusarg in runs:
    verdict, detail, seconds = results[plusarg]
    print(f"{plusarg:<22} {verdict:<6} {seconds:>7.0f}", flush=True)
for plusarg in not_run:
    print(f"{plusarg:<22} {'not run':<6}", flush=True)
failed = [plusarg for plusarg in runs if results[plusarg][0] != "PASS"]
total = time.time() - started
if failed:
    print(f"gate_assembled: FAIL ({len(failed)} of {len(runs)} runs, {total:.0f} s)", flush=True)
    sys.exit(1)
print(f"gate_assembled: PASS ({len(runs)} runs, {len(not_run)} not run, {total:.0f} s)", flush=True)
