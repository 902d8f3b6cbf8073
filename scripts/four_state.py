#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "four_state"

parser = argparse.ArgumentParser(description="Simulate the RTL in four states and check that no control output is unknown after reset.")
parser.add_argument("--design", default="design.json")
parser.add_argument("--plusarg", action="append", default=[], help="plusarg for the bench, e.g. x_inputs")
parser.add_argument("--build", default="build/checks/four_state")
arguments = parser.parse_args()


def progress(text):
    print(f"[four_state] {text}", flush=True)


def stop(text):
    print(f"[four_state] cannot run: {text}", flush=True)
    sys.exit(2)


started = time.time()
build = ROOT / arguments.build
build.mkdir(parents=True, exist_ok=True)

# Collect the design files, the SRAM models and the bench
design_path = ROOT / arguments.design
if not design_path.exists():
    stop(f"no {arguments.design}")
design = json.loads(design_path.read_text())
files = [ROOT / name for name in design["files"]]
models = sorted((ROOT / "models").glob("*.v"))
sources = [BENCH / "four_state_tb.sv", *files, *models, BENCH / "icg.v"]
absent = [str(path.relative_to(ROOT)) for path in sources if not path.exists()]
if absent:
    stop(f"missing {', '.join(absent)}")

# Compile with Icarus, leaving out the RTL's concurrent assertions, which it
# cannot run; the benches run them under Verilator
progress(f"compiling {len(files)} design files with Icarus")
image = build / "four_state.vvp"
compiled = subprocess.run(["iverilog", "-g2012", "-gsupported-assertions", "-o", str(image), "-s", "four_state_tb", *map(str, sources)],
                          capture_output=True, text=True)
(build / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    print("\n".join((compiled.stdout + compiled.stderr).splitlines()[-20:]))
    stop("iverilog failed")

# Run the bench and pass on its progress
plusargs = [f"+{name}" for name in arguments.plusarg]
progress("simulating" + (f" with {' '.join(plusargs)}" if plusargs else ""))
log = []
with subprocess.Popen(["vvp", "-n", str(image), *plusargs], cwd=build, stdout=subprocess.PIPE,
                      stderr=subprocess.STDOUT, text=True) as process:
    for line in process.stdout:
        log.append(line)
        if line.startswith(("[four_state]", "FOUR_STATE")):
            print(line, end="", flush=True)
(build / "run.log").write_text("".join(log))
verdicts = [line.strip() for line in log if line.startswith("FOUR_STATE ")]
checked = re.search(r"checked (\d+) clk cycles of det_valid and (\d+) ring_clk cycles", "".join(log))
if process.returncode != 0 or not verdicts or not checked:
    stop(f"the bench ended without a verdict, see {build / 'run.log'}")

seconds = time.time() - started
core_cycles, ring_cycles = int(checked.group(1)), int(checked.group(2))
if verdicts[-1] != "FOUR_STATE PASS":
    print(f"four_state: FAIL ({core_cycles} clk and {ring_cycles} ring_clk cycles checked, {seconds:.0f} s)", flush=True)
    sys.exit(1)
print(f"four_state: PASS ({core_cycles} clk and {ring_cycles} ring_clk cycles checked, {seconds:.0f} s)", flush=True)
