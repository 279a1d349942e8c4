#!/usr/bin/env python3
"""Broken copies of a slice netlist for the scan shift check: a flop cut out of its
chain, and two chains crossed at one flop each."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (SDFH\w+) (\\\S+|\S+)\s+\((.*?)\);", re.M | re.S)
PIN = r"\.{pin}\(([^()]*)\)"


def pin_net(body, pin):
    found = re.search(PIN.format(pin=pin), body)
    return found.group(1).strip() if found else None


def set_pin(text, span, pin, net):
    start, end = span
    statement = re.sub(PIN.format(pin=pin), f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out_dir", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    flops = [(m.span(), m.group(2), m.group(3)) for m in INSTANCE.finditer(text)]
    by_output = {pin_net(body, "QN"): (span, name, body) for span, name, body in flops}

    # Flops fed on SI straight from another scan flop, so the cut leaves no buffer behind
    linked = [(span, name, body) for span, name, body in flops if pin_net(body, "SI") in by_output]
    if len(linked) < 100:
        sys.exit(f"scan_break: only {len(linked)} linked scan flops in {args.netlist}")
    args.out_dir.mkdir(parents=True, exist_ok=True)

    # Skip one flop: the next one takes its scan input
    span, name, body = linked[len(linked) // 2]
    _, skipped, skipped_body = by_output[pin_net(body, "SI")]
    skipped_text = set_pin(text, span, "SI", pin_net(skipped_body, "SI"))
    (args.out_dir / "scan_skip.v").write_text(skipped_text)
    print(f"scan_skip.v: {skipped} left out ahead of {name}")

    # Cross two chains: swap the scan inputs of two flops far apart
    first, last = linked[10], linked[-10]
    first_net, last_net = pin_net(first[2], "SI"), pin_net(last[2], "SI")
    crossed_text = set_pin(text, last[0], "SI", first_net)
    crossed_text = set_pin(crossed_text, first[0], "SI", last_net)
    (args.out_dir / "scan_cross.v").write_text(crossed_text)
    print(f"scan_cross.v: scan inputs of {first[1]} and {last[1]} swapped")


if __name__ == "__main__":
    main()
