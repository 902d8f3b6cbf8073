#!/usr/bin/env python3
# IR drop shared between the levels

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOTAL_PCT = 3.0

parser = argparse.ArgumentParser(description="Add the top's and the tile's static drop on each rail and hold the sum to the specification's limit.")
parser.add_argument("--top", default="mlse", help="sign-off name of the top, whose limits give its share, e.g. mlse_1g")
parser.add_argument("--block", default="mlse_tile", help="sign-off name of the tile, e.g. mlse_tile_1g")
parser.add_argument("--top-report", help="default build/signoff/TOP/report.json")
parser.add_argument("--block-report", help="default build/signoff/BLOCK/report.json")
arguments = parser.parse_args()


def budget(level):
    """The level's share of the drop, from its limits."""
    path = ROOT / "signoff" / f"{level}.limits.toml"
    if not path.exists():
        print(f"ir_share: FAIL (no limits {shown(path)})")
        sys.exit(1)
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    return float(limits["limits"]["ir_drop_pct"])


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def drops(level, path):
    """{rail: drop in % or None} as the sign-off report gives them, or a reason why there is none."""
    if not path.exists():
        return None, f"no report {shown(path)}"
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        return None, f"the report of {level} has no ir check (verdict {report.get('verdict')}, early {report.get('early', False)})"
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        found[match.group(1)] = float(value.group(1)) if value and item.get("status") != "error" else None
    if not found:
        return None, f"the ir check of {level} gives no drop per rail"
    return found, None


reports = {
    arguments.top: Path(arguments.top_report).resolve() if arguments.top_report else ROOT / "build" / "signoff" / arguments.top / "report.json",
    arguments.block: Path(arguments.block_report).resolve() if arguments.block_report else ROOT / "build" / "signoff" / arguments.block / "report.json",
}
shares = {level: budget(level) for level in reports}
print(f"[ir] budgets: {arguments.top} {shares[arguments.top]:g}%, {arguments.block} {shares[arguments.block]:g}%, sum {TOTAL_PCT:g}%", flush=True)
if sum(shares.values()) > TOTAL_PCT + 1e-9:
    print(f"ir_share: FAIL (the shares add to {sum(shares.values()):g}%, over {TOTAL_PCT:g}%)")
    sys.exit(1)

figures = {}
for level, path in reports.items():
    print(f"[ir] reading {shown(path)}", flush=True)
    figures[level], problem = drops(level, path)
    if problem:
        print(f"ir_share: FAIL ({problem})")
        sys.exit(1)

# Judge each rail at each level and their sum
failed = 0
rails = sorted(set(figures[arguments.top]) | set(figures[arguments.block]))
top_width = max(9, len(arguments.top))
block_width = max(10, len(arguments.block))
print(f"{'rail':<8} {arguments.top:>{top_width}} {arguments.block:>{block_width}} {'sum':>7}  result")
for rail in rails:
    top = figures[arguments.top].get(rail)
    block = figures[arguments.block].get(rail)
    if top is None or block is None:
        failed += 1
        missing = arguments.top if top is None else arguments.block
        print(f"{rail:<8} {'-' if top is None else f'{top:.3f}%':>{top_width}} {'-' if block is None else f'{block:.3f}%':>{block_width}} {'-':>7}  "
              f"FAIL (no figure at {missing})")
        continue
    total = top + block
    problems = [text for text, bad in ((f"{arguments.top} over {shares[arguments.top]:g}%", top > shares[arguments.top]),
                                       (f"{arguments.block} over {shares[arguments.block]:g}%", block > shares[arguments.block]),
                                       (f"sum over {TOTAL_PCT:g}%", total > TOTAL_PCT)) if bad]
    failed += bool(problems)
    verdict = f"FAIL ({', '.join(problems)})" if problems else "PASS"
    print(f"{rail:<8} {top:>{top_width - 1}.3f}% {block:>{block_width - 1}.3f}% {total:>6.3f}%  {verdict}")
if failed:
    print(f"ir_share: FAIL ({failed} of {len(rails)} rails)")
    sys.exit(1)
print(f"ir_share: PASS ({len(rails)} rails)")
