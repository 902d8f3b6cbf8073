#!/usr/bin/env python3
# Pin order against the interface

import argparse
import csv
import sys
from pathlib import Path

LANES = 8
FIELDS = ["pin", "edge", "order", "layer", "x_um", "y_um"]

parser = argparse.ArgumentParser(description="Compare a pin order table with the order of the interface document.")
parser.add_argument("--build-root", default="build", help="build folder of the grade, e.g. build or build/1g")
parser.add_argument("--pins", help="default BUILD_ROOT/mlse/handoff/mlse.pins.csv")
arguments = parser.parse_args()


def progress(text):
    print(f"[pin_order] {text}", flush=True)


def stop(text):
    print(f"[pin_order] cannot run: {text}", flush=True)
    sys.exit(2)


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Order of the interface document, section Pin order: the south edge from
# west to east, the west edge from south to north
south = ["eq_valid"]
for lane in range(LANES):
    south += [f"eq_sample[{8 * lane + bit}]" for bit in range(8)]
south += ["clk", "det_valid"]
for lane in range(LANES):
    south += [f"det_symbol[{2 * lane + bit}]" for bit in range(2)]
    south += [f"det_error[{6 * lane + bit}]" for bit in range(6)]
west = (["rst_n", "scan_en"] + bus("scan_in", 6) + bus("scan_out", 6) + ["ring_rst_n", "ring_clk", "ring_in_valid"]
        + bus("ring_in_data", 16) + ["ring_out_valid"] + bus("ring_out_data", 16))
expected = {"south": south, "west": west, "north": [], "east": []}

# Read the table
path = Path(arguments.pins or Path(arguments.build_root) / "mlse" / "handoff" / "mlse.pins.csv")
if not path.exists():
    stop(f"no pin table {path}")
progress(f"reading {path}")
with open(path, newline="") as handle:
    reader = csv.DictReader(handle)
    if reader.fieldnames != FIELDS:
        stop(f"the table's columns are {reader.fieldnames}, not {FIELDS}")
    rows = list(reader)
placed = {edge: [] for edge in expected}
for number, row in enumerate(rows, start=2):
    try:
        edge = row["edge"]
        order = int(row["order"])
        along = float(row["x_um"] if edge in ("south", "north") else row["y_um"])
    except (KeyError, TypeError, ValueError):
        stop(f"line {number} cannot be read: {row}")
    if edge not in placed or not row["pin"]:
        stop(f"line {number} has no pin or an unknown edge: {row}")
    placed[edge].append((order, along, row["pin"]))

# Compare each edge, in the table's order and in the positions' order
failures = 0
for edge, names in expected.items():
    pins = sorted(placed[edge])
    problems = []
    if [order for order, _, _ in pins] != list(range(len(pins))):
        problems.append("the order numbers are not 0 to N-1")
    if any(first[1] >= second[1] for first, second in zip(pins, pins[1:])):
        problems.append("the order numbers do not follow the positions")
    found = [pin for _, _, pin in pins]
    if found != names:
        extra = [pin for pin in found if pin not in names]
        absent = [pin for pin in names if pin not in found]
        if extra:
            problems.append(f"not expected here: {', '.join(extra[:6])}")
        if absent:
            problems.append(f"missing: {', '.join(absent[:6])}")
        if not extra and not absent:
            first = next(index for index, (pin, name) in enumerate(zip(found, names)) if pin != name)
            problems.append(f"out of order from position {first}: {', '.join(found[first:first + 4])}, "
                            f"expected {', '.join(names[first:first + 4])}")
    if problems:
        failures += 1
        print(f"FAIL {edge}: {'; '.join(problems)}", flush=True)
    else:
        print(f"PASS {edge}: " + (f"{len(names)} pins in the interface's order" if names else "no pins"), flush=True)

if failures:
    print(f"pin_order: FAIL ({failures} edges differ from the interface)", flush=True)
    sys.exit(1)
print(f"pin_order: PASS ({len(rows)} pins)", flush=True)
