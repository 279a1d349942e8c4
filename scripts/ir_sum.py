#!/usr/bin/env python3
"""Static IR drop of the slice and the top added per rail, against the 3% budget of the rail.

Each level's drop comes from its sign-off report: the ir check's item for each supply net where
it gives a percentage, else the level's figure ir_drop_pct, its worst net, taken for every rail."""

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
PERCENT = re.compile(r"(\d+(?:\.\d+)?)\s*%")


def level_drops(path):
    if not Path(path).is_file():
        sys.exit(f"ir-sum: FAIL: {path} is missing, so that level's drop is unknown")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        sys.exit(f"ir-sum: FAIL: {path} is not JSON ({error})")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        status = check.get("status") if check else "absent"
        sys.exit(f"ir-sum: FAIL: the ir check of {path} did not run to a figure ({status})")

    drops = {}
    for item in check.get("items", []):
        found = PERCENT.search(item.get("text", ""))
        if found:
            drops[item["name"].split("/")[-1]] = float(found.group(1))
    worst = report.get("figures", {}).get("ir_drop_pct", check.get("figures", {}).get("ir_drop_pct"))
    if not drops:
        if worst is None:
            sys.exit(f"ir-sum: FAIL: {path} gives no ir_drop_pct and no drop by net")
        drops = {"every rail": float(worst)}
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_report")
    parser.add_argument("top_report")
    args = parser.parse_args()

    slice_drops = level_drops(args.slice_report)
    top_drops = level_drops(args.top_report)

    # A level that gives only its worst net counts that figure on every rail of the other
    rails = sorted((set(slice_drops) | set(top_drops)) - {"every rail"}) or ["every rail"]
    failed = False
    print(f"{'rail':<12} {'slice %':>8} {'top %':>8} {'sum %':>8}")
    for rail in rails:
        slice_pct = slice_drops.get(rail, slice_drops.get("every rail"))
        top_pct = top_drops.get(rail, top_drops.get("every rail"))
        if slice_pct is None or top_pct is None:
            sys.exit(f"ir-sum: FAIL: rail {rail} is not in both reports")
        total = slice_pct + top_pct
        failed |= total > LIMIT_PCT
        print(f"{rail:<12} {slice_pct:>8.2f} {top_pct:>8.2f} {total:>8.2f}")
    print(f"ir-sum: {'FAIL' if failed else 'PASS'}: limit {LIMIT_PCT:.1f}% a rail")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
