#!/usr/bin/env python3
"""Worst setup and hold of the flat timing runs, one log a corner."""

import argparse
import re
import sys
from pathlib import Path

FLAT = re.compile(r"^FLAT (\w+) clocks (\w+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$")
UNANNOTATED = re.compile(r"(\d+) nets have no parasitics")
ERROR = re.compile(r"^(\[ERROR|Error)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("label")
    parser.add_argument("logs", nargs="+", type=Path)
    parser.add_argument("--allow-unannotated", action="store_true")
    args = parser.parse_args()

    faults = []
    rows = []
    for log in args.logs:
        if not log.is_file():
            faults.append(f"{log} is missing")
            continue
        text = log.read_text()
        found = [FLAT.match(line) for line in text.splitlines()]
        found = [match for match in found if match]
        errors = [line for line in text.splitlines() if ERROR.match(line)]
        if errors:
            faults.append(f"{log}: {errors[0]}")
        if len(found) != 1:
            faults.append(f"{log}: no figures line, the session did not finish")
            continue
        corner, clocks, *numbers = found[0].groups()
        try:
            setup_wns, setup_tns, hold_wns, hold_tns = map(float, numbers)
        except ValueError:
            faults.append(f"{log}: figures that are not numbers: {found[0].group(0)}")
            continue
        unannotated = sum(int(count) for count in UNANNOTATED.findall(text))
        if unannotated and not args.allow_unannotated:
            faults.append(f"{corner}: {unannotated} nets without parasitics")
        if setup_wns < 0:
            faults.append(f"{corner}: setup misses by {-setup_wns:.1f} ps")
        if hold_wns < 0:
            faults.append(f"{corner}: hold misses by {-hold_wns:.1f} ps")
        rows.append((corner, clocks, setup_wns, setup_tns, hold_wns, hold_tns, unannotated))

    print(f"flat timing, {args.label}")
    print(f"{'corner':<7} {'clocks':<11} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} {'no RC':>6}")
    for corner, clocks, setup_wns, setup_tns, hold_wns, hold_tns, unannotated in rows:
        print(f"{corner:<7} {clocks:<11} {setup_wns:>10.1f} {setup_tns:>10.1f} {hold_wns:>9.1f} {hold_tns:>9.1f} {unannotated:>6}")
    for fault in faults:
        print(f"  {fault}")
    print(f"flat-timing: {'FAIL' if faults else 'PASS'}: {args.label}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
