#!/usr/bin/env python3
"""Write copies of the top's abstract that each break one rule of scripts/check_abstract.py.

usage: bad_abstracts.py GOOD_LEF OUT_DIR
Each case is OUT_DIR/NAME.lef with OUT_DIR/NAME.reason, a line that the check's output must hold.
"""

import os
import re
import sys


def pin_block(text, name):
    match = re.search(rf"\n  PIN {re.escape(name)}\n.*?\n  END {re.escape(name)}\n", text, re.S)
    if not match:
        raise SystemExit(f"bad_abstracts: no pin {name} in the abstract")
    return match


def move_pin(text):
    block = pin_block(text, "p0_desc_valid")
    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                   lambda m: "RECT  %.3f %s %.3f %s ;" % (float(m.group(1)) + 0.432, m.group(2), float(m.group(3)) + 0.432, m.group(4)),
                   block.group(0))
    return text[:block.start()] + moved + text[block.end():]


def rename_pin(text):
    return text.replace("PIN hwrite\n", "PIN hwrite_n\n").replace("END hwrite\n", "END hwrite_n\n")


def drop_pin(text):
    block = pin_block(text, "scan_out[45]")
    return text[:block.start()] + "\n" + text[block.end():]


def change_layer(text):
    block = pin_block(text, "hresp")
    changed = re.sub(r"LAYER M(\d) ;", lambda m: "LAYER M%d ;" % (int(m.group(1)) + 1), block.group(0))
    return text[:block.start()] + changed + text[block.end():]


def supply_on_m8(text):
    block = pin_block(text, "VSS")
    return text[:block.start()] + block.group(0).replace("LAYER M9 ;", "LAYER M8 ;") + text[block.end():]


def drop_obstruction(text):
    changed, count = re.subn(r"\n    LAYER M4 ;(\n     RECT [^\n]*;)+", "", text[text.index("\n  OBS"):])
    if count != 1:
        raise SystemExit("bad_abstracts: no obstruction on M4")
    return text[:text.index("\n  OBS")] + changed


def close_keepout(text):
    obs = text.index("\n  OBS")
    changed, count = re.subn(r"(\n    LAYER M3 ;\n)(     RECT [^\n]*;\n)+", r"\1     RECT  0 -0.023 325.296 479.543 ;\n", text[obs:], count=1)
    if count != 1:
        raise SystemExit("bad_abstracts: no obstruction on M3")
    return text[:obs] + changed


def resize(text):
    return re.sub(r"SIZE (\S+) BY (\S+) ;", lambda m: "SIZE %s BY %.2f ;" % (m.group(1), float(m.group(2)) + 2.16), text, count=1)


CASES = {
    "pin_moved": (move_pin, "FAIL: pin p0_desc_valid: abstract"),
    "pin_renamed": (rename_pin, "FAIL: pin hwrite of the layout is missing from the abstract"),
    "pin_missing": (drop_pin, "FAIL: pin scan_out[45] of the layout is missing from the abstract"),
    "pin_layer": (change_layer, "FAIL: pin hresp: abstract"),
    "supply_layer": (supply_on_m8, "FAIL: supply pin VSS has shapes on M8, not only on M9"),
    "no_obstruction": (drop_obstruction, "FAIL: no obstruction over the whole die on M4"),
    "outline": (resize, "FAIL: size"),
    "keepout_closed": (close_keepout, "FAIL: an obstruction on M3 closes the keep-out"),
}


def main():
    good, out_dir = sys.argv[1:3]
    os.makedirs(out_dir, exist_ok=True)
    with open(good) as handle:
        text = handle.read()
    for name, (breaker, reason) in CASES.items():
        broken = breaker(text)
        if broken == text:
            raise SystemExit(f"bad_abstracts: case {name} changed nothing")
        with open(os.path.join(out_dir, name + ".lef"), "w") as handle:
            handle.write(broken)
        with open(os.path.join(out_dir, name + ".reason"), "w") as handle:
            handle.write(reason + "\n")
    print(" ".join(CASES))


if __name__ == "__main__":
    main()
