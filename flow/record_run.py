# Run table entry

import argparse
import csv
import os
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--stage", default="place")
parser.add_argument("--build", help="build folder of the run, by default build/LEVEL")
arguments = parser.parse_args()
build = arguments.build or f"build/{arguments.level}"

# Read the stage's figures
figures = {}
with open(f"{build}/{arguments.stage}_summary.txt") as handle:
    for line in handle:
        name, value = line.split()
        figures[name] = value

# Name the commit, marked when the flow or the design differs from it
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "flow", "constraints", "Makefile"],
                         capture_output=True, text=True).stdout.strip()
if changes:
    commit += "+"

columns = ["run", "level", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc", "area_um2", "cells", "commit"]
row = {
    "run": arguments.run,
    "level": arguments.level,
    "stage": arguments.stage,
    "wns_ps": figures.get("wns_ps", ""),
    "tns_ps": figures.get("tns_ps", ""),
    "hold_ps": figures.get("hold_ps", "-"),
    "overflow": figures.get("overflow", "-"),
    "drc": figures.get("drc", "-"),
    "area_um2": figures.get("cell_area_um2", ""),
    "cells": figures.get("cells", ""),
    "commit": commit,
}
path = "runs/runs.csv"
new = not os.path.exists(path)
with open(path, "a", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
    if new:
        writer.writeheader()
    writer.writerow(row)
print(", ".join(f"{key} {value}" for key, value in row.items()))
