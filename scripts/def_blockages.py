"""Routing blockages of a DEF, which hold the process monitor keep-out."""
import re
import sys

BLOCKAGE = re.compile(r"\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def routing_blockages(path):
    """Each layer's blocked box in database units, from the BLOCKAGES section."""
    boxes = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("BLOCKAGES "):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                return boxes
            elif inside:
                match = BLOCKAGE.match(line)
                if match:
                    boxes[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    sys.exit(f"def_blockages: FAIL: {path}: no BLOCKAGES section")
