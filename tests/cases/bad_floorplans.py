#!/usr/bin/env python3
"""Write placed DEFs that break one floorplan rule each, for scripts/check_floorplan.py.

usage: bad_floorplans.py SLICE_DEF TOP_DEF OUT_DIR
Writes slice_rotated_sram.def (one SRAM turned by 180 degrees), slice_pin_off_edge.def (one pin
moved off the spine edge), slice_wide_outline.def (the outline 0.432 um wider than at RTL
freeze) and top_cell_in_keepout.def (one cell of the top moved into the process monitor
keep-out). Each must make the check fail.
"""

import os
import re
import sys


def rotate_first_sram(text):
    match = re.search(r"(- \S+ fakeram_256x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(N|FN)", text)
    if not match:
        raise SystemExit("no placed SRAM in the slice DEF")
    return text[:match.start(2)] + "S" + text[match.end(2):]


def move_first_pin(text):
    match = re.search(r"(- (?:desc_data\[0\]) \+ NET \S+[^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))", text, re.S)
    if not match:
        raise SystemExit("no desc_data[0] pin in the slice DEF")
    return text[:match.start(2)] + "20000" + text[match.end(2):]


def widen_outline(text):
    match = re.search(r"(DIEAREA \( 0 0 \) \( )(\d+)( \d+ \))", text)
    if not match:
        raise SystemExit("no DIEAREA in the slice DEF")
    return text[:match.start(2)] + str(int(match.group(2)) + 432) + text[match.end(2):]


def move_cell_into_keepout(text):
    width = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1))
    match = re.search(r"(- u_waterfill\.\S+ \S+ \+ PLACED \( )(-?\d+) (-?\d+)( \))", text)
    if not match:
        raise SystemExit("no placed water-filling cell in the top DEF")
    return text[:match.start(2)] + "%d %d" % (width // 2 + 20000, 20000) + text[match.end(3):]


def main():
    slice_def, top_def, out_dir = sys.argv[1:4]
    os.makedirs(out_dir, exist_ok=True)
    with open(slice_def) as handle:
        slice_text = handle.read()
    with open(top_def) as handle:
        top_text = handle.read()
    cases = {
        "slice_rotated_sram.def": rotate_first_sram(slice_text),
        "slice_pin_off_edge.def": move_first_pin(slice_text),
        "slice_wide_outline.def": widen_outline(slice_text),
        "top_cell_in_keepout.def": move_cell_into_keepout(top_text),
    }
    for name, text in cases.items():
        with open(os.path.join(out_dir, name), "w") as handle:
            handle.write(text)
        print(os.path.join(out_dir, name))


if __name__ == "__main__":
    main()
