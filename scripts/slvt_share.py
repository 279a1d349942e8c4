#!/usr/bin/env python3
"""SLVT share of the cells in each level's netlist and over the whole design."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 35.0
INSTANCE = re.compile(r"^ (\S+) (\\\S+|\S+)\s+\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeram_256x64", "fre_slice"}


def count(path):
    if not Path(path).is_file():
        sys.exit(f"slvt-share: FAIL: {path} is missing")
    flavours = Counter()
    macros = Counter()
    for line in Path(path).read_text().splitlines():
        found = INSTANCE.match(line)
        if not found or found.group(1) in ("input", "output", "inout", "wire", "module"):
            continue
        cell = found.group(1)
        if cell in MACROS:
            macros[cell] += 1
        elif PHYSICAL.match(cell):
            continue
        elif vt := FLAVOUR.search(cell):
            flavours[vt.group(1)] += 1
        else:
            sys.exit(f"slvt-share: FAIL: cell {cell} in {path} has no known flavour")
    if sum(flavours.values()) == 0:
        sys.exit(f"slvt-share: FAIL: no cells read from {path}")
    return flavours, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_netlist")
    parser.add_argument("top_netlist")
    args = parser.parse_args()

    slice_cells, _ = count(args.slice_netlist)
    top_cells, top_macros = count(args.top_netlist)
    copies = top_macros["fre_slice"]
    if copies != 4:
        sys.exit(f"slvt-share: FAIL: the top holds {copies} slices, not 4")
    total = Counter({vt: top_cells[vt] + copies * slice_cells[vt] for vt in ("SL", "L", "R")})

    failed = False
    print(f"{'level':<22} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>7}")
    for name, cells in (("fre_slice", slice_cells), ("fre_top alone", top_cells),
                        (f"all ({copies} slices)", total)):
        share = 100.0 * cells["SL"] / sum(cells.values())
        failed |= share > LIMIT_PCT
        print(f"{name:<22} {sum(cells.values()):>8} {cells['SL']:>8} {cells['L']:>8} {cells['R']:>8} {share:>7.2f}")
    verdict = "FAIL" if failed else "PASS"
    print(f"slvt-share: {verdict}: limit {LIMIT_PCT:.0f}% of cells at every level and over all")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
