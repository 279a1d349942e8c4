#!/usr/bin/env python3
"""A copy of a netlist with RVT cells moved to SLVT until 40% of its cells are SLVT."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
lines = source.read_text().splitlines(keepends=True)
cells = [i for i, line in enumerate(lines)
         if re.match(r"^ \S+_ASAP7_75t_(SL|L|R) ", line) and not re.match(r" (TAPCELL|FILLER|DECAP)", line)]
slvt = sum(1 for i in cells if "_ASAP7_75t_SL " in lines[i])
needed = int(0.40 * len(cells)) - slvt
for i in cells:
    if needed <= 0:
        break
    if "_ASAP7_75t_R " in lines[i] and not re.match(r" (TAPCELL|FILLER|DECAP)", lines[i]):
        lines[i] = lines[i].replace("_ASAP7_75t_R ", "_ASAP7_75t_SL ", 1)
        needed -= 1
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(lines))
print(f"slvt_heavy: {target}, {len(cells)} cells")
