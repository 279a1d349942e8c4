#!/usr/bin/env python3
"""Compare one clock's register arrivals and clock net loads between two routed tops.

Reads two files of scripts/clock_arrivals.tcl and the two layouts' SPEF, and prints how far
every register's arrival moved, the mean and reference register of each, and the clock nets
whose total capacitance changed. Exits 1 if a file lacks its registers or its mean line.
"""
import argparse
import statistics
import sys


def read_arrivals(path):
    registers = {}
    mean = reference = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if line.startswith("# mean"):
                mean, reference = float(fields[2]), fields[4]
            elif len(fields) == 3:
                registers[fields[0]] = (float(fields[1]), float(fields[2]))
            elif fields:
                sys.exit(f"compare_arrivals: unread line in {path}: {line.strip()}")
    if not registers or mean is None:
        sys.exit(f"compare_arrivals: {path} has no registers or no mean line")
    return registers, mean, reference


def read_net_loads(path):
    names, loads = {}, {}
    with open(path) as file:
        in_names = False
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_names = True
            elif line.startswith("*D_NET"):
                in_names = False
                fields = line.split()
                loads[names.get(fields[1], fields[1])] = float(fields[2])
            elif in_names and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
    if not loads:
        sys.exit(f"compare_arrivals: {path} has no nets")
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("spef_before")
    parser.add_argument("spef_after")
    parser.add_argument("--clock", required=True)
    args = parser.parse_args()

    before, mean_before, reference_before = read_arrivals(args.before)
    after, mean_after, reference_after = read_arrivals(args.after)
    if set(before) != set(after):
        sys.exit(f"compare_arrivals: the register sets differ ({len(set(before) ^ set(after))} names)")
    shifts = [sum(after[name]) / 2 - sum(before[name]) / 2 for name in before]
    print(f"{args.clock}: {len(before)} registers in both layouts")
    print(f"arrival shift (midway between early and late), ps: min {min(shifts):+.3f} "
          f"median {statistics.median(shifts):+.3f} max {max(shifts):+.3f}")
    print(f"mean arrival, ps: {mean_before:.3f} -> {mean_after:.3f} ({mean_after - mean_before:+.3f})")
    print(f"reference register: {reference_before} -> {reference_after}")
    for reference in sorted({reference_before, reference_after}):
        register = reference.rsplit("/", 1)[0]
        if register in before:
            print(f"  {register}: {before[register][0]:.3f}:{before[register][1]:.3f} -> "
                  f"{after[register][0]:.3f}:{after[register][1]:.3f}")

    loads_before = read_net_loads(args.spef_before)
    loads_after = read_net_loads(args.spef_after)
    changed = [(name, loads_before[name], loads_after[name]) for name in loads_before
               if name in loads_after and args.clock in name
               and abs(loads_after[name] - loads_before[name]) > 1e-7]
    print(f"{args.clock} clock nets whose total capacitance changed: {len(changed)}")
    for name, old, new in sorted(changed, key=lambda row: row[1] - row[2]):
        print(f"  {name:24s} {old * 1e3:8.3f} -> {new * 1e3:8.3f} fF ({(new - old) / old:+.1%})")


if __name__ == "__main__":
    main()
