#!/usr/bin/env python3
# Integrator SDC against the flow's own

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import settings

ROOT = Path(__file__).resolve().parent.parent
FIGURES = [(check, group) for check in ("setup", "hold") for group in ("all", "inputs", "outputs")]
LINE = re.compile(r"^sdc_timing (setup|hold) (all|inputs|outputs) (\S+)$", re.M)

parser = argparse.ArgumentParser(description="Time the final level under the integrator SDC and the flow's SDC, and compare.")
parser.add_argument("--level", default="mlse")
parser.add_argument("--build-root", default="build", help="build folder of the grade, e.g. build or build/1g")
parser.add_argument("--settings", help="settings files of the level and grade, separated by spaces (default flow/LEVEL.cfg)")
parser.add_argument("--period-ps", type=int, help="clk period of the grade, held against the settings'")
parser.add_argument("--mode", action="append", default=[], help="mode to compare (default func and shift)")
parser.add_argument("--handoff", action="append", default=[], help="MODE=PATH of an integrator SDC to read instead")
parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--build", help="work folder (default BUILD_ROOT/checks/handoff_sdc)")
arguments = parser.parse_args()


def progress(text):
    print(f"[handoff_sdc] {text}", flush=True)


def stop(text):
    print(f"[handoff_sdc] cannot run: {text}", flush=True)
    sys.exit(2)


def shown(path):
    return os.path.relpath(path, ROOT) if Path(path).is_relative_to(ROOT) else str(path)


started = time.time()
modes = arguments.mode or ["func", "shift"]
build_root = ROOT / arguments.build_root
build = ROOT / (arguments.build or build_root / "checks" / "handoff_sdc")
build.mkdir(parents=True, exist_ok=True)
level_dir = build_root / arguments.level
settings_files = (arguments.settings or f"flow/{arguments.level}.cfg").split()
overrides = dict(entry.split("=", 1) for entry in arguments.handoff)
sessions = []
for mode in modes:
    original = ROOT / "constraints" / f"{arguments.level}.{mode}.sdc"
    handoff = ROOT / overrides.get(mode, level_dir / "handoff" / f"{arguments.level}.{mode}.sdc")
    sessions.append((mode, "flow", original, 1))
    sessions.append((mode, "handoff", handoff, 0))
needed = [level_dir / "final.odb", level_dir / "final.spef", *(ROOT / path for path in settings_files)]
absent = [shown(path) for path in needed + [sdc for _, _, sdc, _ in sessions] if not path.exists()]
if absent:
    stop(f"missing {', '.join(absent)}")

# Check that the settings give the grade's period, which the flow's
# constraints read from them
period = settings.read(" ".join(str(ROOT / path) for path in settings_files)).get("period_ps", [None])[0]
if period is None:
    stop(f"no period_ps in {' '.join(settings_files)}")
if arguments.period_ps is not None and int(period) != arguments.period_ps:
    stop(f"the settings give a period of {period} ps, not {arguments.period_ps} ps")
progress(f"clk period {period} ps")

# The integrator files must not lean on the sign-off installation, nor on the
# flow's environment, which gives its own constraints the period
for mode, kind, sdc, helper in sessions:
    text = sdc.read_text()
    if not helper and re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival", text, re.M):
        print(f"FAIL {mode}: {shown(sdc)} still sources or calls the sign-off helper", flush=True)
        sys.exit(1)
    if not helper and "$::env(" in text:
        print(f"FAIL {mode}: {shown(sdc)} still reads the flow's environment", flush=True)
        sys.exit(1)


def time_session(session):
    mode, kind, sdc, helper = session
    threads = max(1, arguments.jobs // 2)
    environment = dict(os.environ, BUILD_DIR=str(level_dir), SETTINGS=" ".join(settings_files),
                       NUM_CORES=str(threads), BLOCKS_DIR=str(build_root), TIMING_SDC=str(sdc),
                       TIMING_HELPER=str(helper))
    log = build / f"{mode}_{kind}.log"
    begun = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), "scripts/sdc_timing.tcl"],
                                cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1200)
    text = log.read_text(errors="replace")
    figures = {(check, group): value for check, group, value in LINE.findall(text)}
    progress(f"{mode} under the {kind} SDC timed in {time.time() - begun:.0f} s")
    if result.returncode != 0 or set(figures) != set(FIGURES):
        print("\n".join(text.splitlines()[-10:]))
        stop(f"the {kind} session of {mode} gave no figures, see {shown(log)}")
    return figures


# Time each mode under both files, two sessions at a time
progress(f"timing {len(modes)} modes at SS on {shown(level_dir / 'final.odb')} with {' '.join(settings_files)}")
with ThreadPoolExecutor(max_workers=2) as pool:
    timed = list(pool.map(time_session, sessions))
results = {(mode, kind): figures for (mode, kind, _, _), figures in zip(sessions, timed)}

# Compare
failed = 0
print(f"{'mode':<6} {'check':<6} {'paths':<8} {'flow ps':>10} {'handoff ps':>10} {'diff':>7}  result", flush=True)
for mode in modes:
    for check, group in FIGURES:
        flow = results[(mode, "flow")][(check, group)]
        handoff = results[(mode, "handoff")][(check, group)]
        if "none" in (flow, handoff):
            good = flow == handoff
            difference = "-"
        else:
            delta = float(handoff) - float(flow)
            good = abs(delta) <= arguments.tolerance
            difference = f"{delta:+.3f}"
        failed += not good
        print(f"{mode:<6} {check:<6} {group:<8} {flow:>10} {handoff:>10} {difference:>7}  {'PASS' if good else 'FAIL'}",
              flush=True)
seconds = time.time() - started
if failed:
    print(f"handoff_sdc: FAIL ({failed} figures differ by more than {arguments.tolerance} ps, {seconds:.0f} s)", flush=True)
    sys.exit(1)
print(f"handoff_sdc: PASS (within {arguments.tolerance} ps in {len(modes)} modes, {seconds:.0f} s)", flush=True)
