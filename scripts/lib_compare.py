#!/usr/bin/env python3
"""Differences between two Liberty views of one block, by port group: pins, pin capacitance,
and the timing tables of each arc that both views hold, at their first entry (the least slew
and load) and over the whole table."""
import argparse
import re
import sys
from collections import defaultdict


def groups_of(text):
    """pin name -> {'cap': value, 'arcs': {(related, type, table): [values]}}"""
    pins = {}
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth, index = 1, start
        while depth:
            next_open = text.find("{", index)
            next_close = text.find("}", index)
            if next_close < 0:
                raise SystemExit(f"lib_compare: pin {name} is not closed")
            if 0 <= next_open < next_close:
                depth, index = depth + 1, next_open + 1
            else:
                depth, index = depth - 1, next_close + 1
        body = text[start:index]
        cap = re.search(r"\n\s*capacitance\s*:\s*([-0-9.eE]+)", body)
        arcs = {}
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            for table in re.finditer(r"(\w+)\(\w*\)\s*\{\s*(?:index_\d[^;]*;\s*)*values\(([^;]*)\);", block):
                values = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", table.group(2))]
                arcs[(related.group(1) if related else "-", kind.group(1) if kind else "combinational", table.group(1))] = values
        pins[name] = {"cap": float(cap.group(1)) if cap else None, "arcs": arcs}
    return pins


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"^p\d_", "p<n>_", base)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    arguments = parser.parse_args()
    old, new = (groups_of(open(path).read()) for path in (arguments.old, arguments.new))
    if not old or not new:
        print("lib_compare: FAIL: no pin read")
        return 2
    missing, added = sorted(set(old) - set(new)), sorted(set(new) - set(old))
    print(f"pins: {len(old)} old, {len(new)} new, {len(missing)} missing, {len(added)} added")
    for name in missing + added:
        print(f"  {'missing' if name in missing else 'added'}: {name}")

    summary = defaultdict(lambda: {"pins": 0, "cap": 0.0, "arcs": 0, "changed": 0, "worst": 0.0, "where": "", "gone": 0,
                                   "first": 0.0, "first_where": ""})
    for name in sorted(set(old) & set(new)):
        entry = summary[port_group(name)]
        entry["pins"] += 1
        if old[name]["cap"] is not None and new[name]["cap"] is not None:
            entry["cap"] = max(entry["cap"], abs(new[name]["cap"] - old[name]["cap"]), key=abs)
        for key, values in old[name]["arcs"].items():
            if key not in new[name]["arcs"]:
                entry["gone"] += 1
                continue
            other = new[name]["arcs"][key]
            entry["arcs"] += 1
            if len(other) != len(values):
                entry["changed"] += 1
                continue
            difference = max((b - a for a, b in zip(values, other)), key=abs)
            first = other[0] - values[0]
            if abs(first) > abs(entry["first"]):
                entry["first"], entry["first_where"] = first, f"{name} {key[1]} {key[2]}"
            if difference:
                entry["changed"] += 1
            if abs(difference) > abs(entry["worst"]):
                entry["worst"], entry["where"] = difference, f"{name} {key[1]} {key[2]} from {key[0]}"
    print(f"{'group':<16} {'pins':>5} {'cap (fF)':>9} {'arcs':>6} {'changed':>8} {'only old':>9} {'first (ps)':>11} {'table (ps)':>11}  where (first entry)")
    for group, entry in sorted(summary.items()):
        print(f"{group:<16} {entry['pins']:>5} {entry['cap']:>+9.3f} {entry['arcs']:>6} {entry['changed']:>8} {entry['gone']:>9} "
              f"{entry['first']:>+11.2f} {entry['worst']:>+11.2f}  {entry['first_where']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
