#!/usr/bin/env python3
"""Judge a scan shift simulation against the scan flops that the netlist holds."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MAX_LENGTH = 1500
MIN_CHECKED = 64
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PASS = {"BUF": "A", "INV": "A", "CKINV": "A", "HB": "A", "ICG": "CLK"}

CONNECTION = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CHAIN_LINE = re.compile(r"^CHAIN (\d+) LENGTH (\d+) INVERTED ([01]) MISMATCHES (\d+) CHECKED (\d+)$")
NO_OUTPUT = re.compile(r"^CHAIN (\d+) NO_OUTPUT$")
DONE_LINE = re.compile(r"^SCAN SHIFT DONE chains (\d+) cycles (\d+)$")


def fail(message):
    sys.exit(f"scan-sim: FAIL: {message}")


def read_netlist(path, top):
    """Ports, net drivers and scan flops of one module of a flat netlist."""
    text = Path(path).read_text()
    match = re.search(rf"^module {re.escape(top)}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        fail(f"module {top} not found in {path}")
    statements = match.group(0).split(";")[1:-1]
    ports = set()
    drivers = {}
    flops = []
    for statement in statements:
        statement = statement.strip()
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            if words[0] == "input":
                ports.add(words[-1])
            continue
        found = INSTANCE.match(statement)
        if not found:
            fail(f"unparsed netlist statement in {path}: {statement[:80]}")
        cell, name, body = found.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name, pins)
        if cell.startswith("SDFH"):
            flops.append((name, pins))
    return ports, drivers, flops


def clock_root(net, ports, drivers):
    for _ in range(200):
        if net in ports:
            return net
        if net not in drivers:
            return None
        cell, name, pins = drivers[net]
        kind = next((kind for kind in CLOCK_PASS if cell.startswith(kind)), None)
        if kind is None:
            fail(f"clock path through {cell} {name}")
        net = pins.get(CLOCK_PASS[kind])
    return None


def flops_by_clock(path, top):
    ports, drivers, flops = read_netlist(path, top)
    counts = Counter()
    for name, pins in flops:
        root = clock_root(pins.get("CLK", ""), ports, drivers)
        if root is None:
            fail(f"{name} in {path} has a clock from no port")
        counts[root] += 1
    return counts


def read_report(path, chains):
    """The bench's lines must all parse. The simulator's own lines are shown, and fail on an error."""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    results = {}
    done = False
    other = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        if found := CHAIN_LINE.match(line):
            chain, length, inverted, mismatches, checked = map(int, found.groups())
            results[chain] = (length, inverted, mismatches, checked)
        elif found := NO_OUTPUT.match(line):
            results[int(found.group(1))] = None
        elif found := DONE_LINE.match(line):
            done = int(found.group(1)) == chains
        elif line.startswith(("CHAIN", "SCAN")):
            fail(f"unparsed line in {path}: {line[:100]}")
        elif re.search(r"\berror\b|fatal", line, re.I):
            fail(f"simulator error in {path}: {line[:100]}")
        else:
            other.append(line)
    if other:
        print(f"simulator: {len(other)} other lines, the first: {other[0][:100]}")
    if not done:
        fail(f"{path} does not end with a finished shift of {chains} chains")
    missing = sorted(set(range(chains)) - set(results))
    if missing:
        fail(f"no result for chains {missing}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("slice", "top"))
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("--slice-netlist")
    args = parser.parse_args()

    # Chain groups: each shares one clock's scan flops in near-equal parts
    if args.level == "slice":
        slice_counts = flops_by_clock(args.netlist, "fre_slice")
        groups = [("clk", list(range(10)), slice_counts["clk"])]
        unknown = set(slice_counts) - {"clk"}
        chains = 10
    else:
        if not args.slice_netlist:
            fail("the top needs --slice-netlist")
        slice_counts = flops_by_clock(args.slice_netlist, "fre_slice")
        top_counts = flops_by_clock(args.netlist, "fre_top")
        groups = [(f"u_slice{n} clk", list(range(10 * n, 10 * n + 10)), slice_counts["clk"])
                  for n in range(4)]
        groups += [("clk", list(range(40, 45)), top_counts["clk"]),
                   ("hclk", [45], top_counts["hclk"])]
        unknown = (set(top_counts) - {"clk", "hclk"}) | (set(slice_counts) - {"clk"})
        chains = 46
    if unknown:
        fail(f"scan flops on clocks with no chain: {sorted(unknown)}")

    results = read_report(args.report, chains)
    errors = []
    print(f"{'chains':>8} {'clock':<12} {'flops':>6} {'lengths':<24} {'checked':>8}")
    for clock, members, flops in groups:
        lengths = []
        for chain in members:
            result = results.get(chain)
            if result is None:
                errors.append(f"chain {chain}: no known output after the shift")
                continue
            length, inverted, mismatches, checked = result
            lengths.append(length)
            if mismatches:
                errors.append(f"chain {chain}: {mismatches} of {checked} bits wrong")
            if checked < MIN_CHECKED:
                errors.append(f"chain {chain}: only {checked} bits compared")
            if inverted != length % 2:
                errors.append(f"chain {chain}: {length} flops but output {'inverted' if inverted else 'true'}")
            if length > MAX_LENGTH:
                errors.append(f"chain {chain}: {length} flops, limit {MAX_LENGTH}")
        if lengths and sum(lengths) != flops:
            errors.append(f"{clock}: chains {members[0]}..{members[-1]} hold {sum(lengths)} flops of {flops}")
        if lengths and max(lengths) - min(lengths) > 1:
            errors.append(f"{clock}: lengths from {min(lengths)} to {max(lengths)}")
        spread = f"{min(lengths)} to {max(lengths)}" if lengths else "none"
        checked = min((results[c][3] for c in members if results.get(c)), default=0)
        print(f"{members[0]:>3}..{members[-1]:<3} {clock:<12} {flops:>6} {spread:<24} {checked:>8}")

    if errors:
        for error in errors:
            print(f"  {error}")
        fail(f"{len(errors)} faults in {args.level} chains")
    print(f"scan-sim: PASS: {args.level}, {len(results)} chains")


if __name__ == "__main__":
    main()
