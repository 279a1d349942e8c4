#!/usr/bin/env python3
"""Worst setup and hold of the flat timing runs, one log a mode and corner."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"(-?\d+(?:\.\d+)?)"
COUNT = r"(\d+)"
FLAT = re.compile(
    rf"^FLAT (\w+) (\w+) clocks (ideal|propagated) setup_wns {NUMBER} setup_tns {NUMBER} "
    rf"hold_wns {NUMBER} hold_tns {NUMBER} unannotated {COUNT} unloaded {COUNT}$"
)
PATHS = re.compile(r"^FLAT_PATHS (\w+) (\w+) bus_to_response (\d+)$")
ERROR = re.compile(r"^(\[ERROR|Error)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("label")
    parser.add_argument("logs", nargs="+", type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--allow-unannotated", action="store_true")
    parser.add_argument("--no-bus-response", action="store_true",
                        help="fail unless every log shows no path from an AHB input to hreadyout or hresp")
    args = parser.parse_args()

    faults = []
    rows = {}
    response_paths = {}
    for log in args.logs:
        if not log.is_file():
            faults.append(f"{log} is missing")
            continue
        lines = log.read_text().splitlines()
        errors = [line for line in lines if ERROR.match(line)]
        if errors:
            faults.append(f"{log}: {errors[0]}")

        # Every figures line must parse in full. A session with nothing timed writes INF, which fails here.
        figures = [line for line in lines if line.startswith("FLAT ")]
        found = [FLAT.match(line) for line in figures]
        for line, match in zip(figures, found):
            if not match:
                faults.append(f"{log}: unparsed figures line: {line}")
        found = [match for match in found if match]
        if not figures:
            faults.append(f"{log}: no figures line, the session did not finish")
        if len(figures) > 1:
            faults.append(f"{log}: {len(figures)} figures lines, expected one")

        for line in lines:
            if line.startswith("FLAT_PATHS"):
                match = PATHS.match(line)
                if not match:
                    faults.append(f"{log}: unparsed paths line: {line}")
                else:
                    response_paths[match.group(1), match.group(2)] = int(match.group(3))

        for match in found:
            mode, corner, clocks, *numbers = match.groups()
            setup_wns, setup_tns, hold_wns, hold_tns = map(float, numbers[:4])
            unannotated, unloaded = map(int, numbers[4:])
            if (mode, corner) in rows:
                faults.append(f"{log}: {mode} {corner} timed twice")
            rows[(mode, corner)] = (clocks, setup_wns, setup_tns, hold_wns, hold_tns, unannotated, unloaded)

    for mode in args.modes:
        for corner in args.corners:
            if (mode, corner) not in rows:
                faults.append(f"{mode} {corner}: not timed")
    for mode, corner in rows:
        if mode not in args.modes or corner not in args.corners:
            faults.append(f"{mode} {corner}: not one of the modes and corners asked for")

    print(f"flat timing, {args.label}")
    print(f"{'mode':<10} {'corner':<7} {'clocks':<11} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} "
          f"{'no RC':>6} {'unloaded':>9}")
    for (mode, corner), (clocks, setup_wns, setup_tns, hold_wns, hold_tns, unannotated, unloaded) in rows.items():
        print(f"{mode:<10} {corner:<7} {clocks:<11} {setup_wns:>10.1f} {setup_tns:>10.1f} {hold_wns:>9.1f} {hold_tns:>9.1f} "
              f"{unannotated:>6} {unloaded:>9}")
        if unannotated and not args.allow_unannotated:
            faults.append(f"{mode} {corner}: {unannotated} loaded nets without parasitics")
        if setup_wns < 0:
            faults.append(f"{mode} {corner}: setup misses by {-setup_wns:.1f} ps")
        if hold_wns < 0:
            faults.append(f"{mode} {corner}: hold misses by {-hold_wns:.1f} ps")
    if response_paths:
        print("paths from AHB inputs to hreadyout and hresp: "
              + ", ".join(f"{mode} {corner} {count}" for (mode, corner), count in sorted(response_paths.items())))
    if args.no_bus_response:
        for mode, corner in rows:
            if (mode, corner) not in response_paths:
                faults.append(f"{mode} {corner}: no count of paths from AHB inputs to the response")
            elif response_paths[mode, corner]:
                faults.append(f"{mode} {corner}: {response_paths[mode, corner]} paths from AHB inputs to hreadyout or hresp")
    for fault in faults:
        print(f"  {fault}")
    print(f"flat-timing: {'FAIL' if faults else 'PASS'}: {args.label}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
