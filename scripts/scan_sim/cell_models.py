#!/usr/bin/env python3
"""Write the kit's cell models once for every Vt flavour that a netlist uses."""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stdcell_dir", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for name in MODEL_FILES:
        path = args.stdcell_dir / name
        if not path.is_file():
            sys.exit(f"cell_models: {path} is missing")
        for match in BLOCK.finditer(path.read_text()):
            kind, cell = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(cell, match.group(0))
            elif cell.endswith("_ASAP7_75t_R"):
                modules[cell[:-len("_ASAP7_75t_R")]] = match.group(0)
    if len(modules) < 200:
        sys.exit(f"cell_models: only {len(modules)} cells read from {args.stdcell_dir}")

    # The kit ships RVT models only, so the LVT and SLVT cells are copies under their own names
    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    for base, text in sorted(modules.items()):
        for flavour in FLAVOURS:
            renamed = text.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1)
            lines += ["`celldefine", renamed, "`endcelldefine"]
    args.output.write_text("\n".join(lines) + "\n")
    print(f"cell_models: {len(modules)} cells in {len(FLAVOURS)} flavours, "
          f"{len(primitives)} primitives, to {args.output}")


if __name__ == "__main__":
    main()
