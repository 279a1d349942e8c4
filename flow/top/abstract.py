#!/usr/bin/env python3
"""Take the writer's abstract of the top to the form that integration reads: supply pins on the top layer only."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from def_blockages import routing_blockages  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("writer_lef")
parser.add_argument("lef")
parser.add_argument("--supply-layer", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, whose routing blockages give the keep-out")
args = parser.parse_args()


def around(die, box):
    """The die without the box, as up to four rectangles."""
    x0, y0, x1, y1 = die
    bx0, by0, bx1, by1 = box
    pieces = [(x0, y0, bx0, y1), (bx1, y0, x1, y1), (bx0, y0, bx1, by0), (bx0, by1, bx1, y1)]
    # The writer's outline overhangs the die edge by a few nanometres, which must not close the
    # keep-out's edge where the chip's wires enter
    return [piece for piece in pieces if piece[2] - piece[0] > 0.1 and piece[3] - piece[1] > 0.1]

with open(args.writer_lef) as file:
    lines = file.read().split("\n")

# Supply pins
# The writer also gives every strap end that touches the die edge on M1 to M8 as a pin shape.
# Only the straps of the supply layer are kept, so integration joins the grid there alone.
output = []
supply = False
layer = None
kept = {}
for line in lines:
    match = re.match(r"  PIN (\S+)$", line)
    if match:
        supply = False
        pin = match.group(1)
    if supply is False and re.match(r"    USE (POWER|GROUND) ;", line):
        supply = True
        kept[pin] = 0
    if supply:
        match = re.match(r"      LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            if layer == args.supply_layer:
                output.append(line)
            continue
        if re.match(r"        RECT ", line):
            if layer == args.supply_layer:
                output.append(line)
                kept[pin] += 1
            continue
        if re.match(r"  END ", line):
            supply = False
    output.append(line)
if not kept or not all(kept.values()):
    sys.exit(f"abstract: no supply pin with shapes on {args.supply_layer}: {kept}")

# The writer lists pins in the database's order, which differs between a layout built by the
# flow and one read from DEF, so the supply pins are put after the signal pins in every abstract
pins = [match for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", "\n".join(output), re.M | re.S)]
text = "\n".join(output)
if pins:
    blocks = [match.group(0) for match in pins]
    ordered = [block for block in blocks if not re.search(r"^    USE (POWER|GROUND) ;", block, re.M)]
    ordered += [block for block in blocks if re.search(r"^    USE (POWER|GROUND) ;", block, re.M)]
    span = text[pins[0].start():pins[-1].end()]
    if span != "".join(blocks):
        sys.exit("abstract: the writer's pins are not one run of PIN blocks")
    text = text[:pins[0].start()] + "".join(ordered) + text[pins[-1].end():]

# Obstructions
# The writer obstructs the supply layer over the whole die, pins included; it is left free
text, count = re.subn(rf"\n    LAYER {args.supply_layer} ;\n     RECT [^\n]*;", "", text)
if count != 1:
    sys.exit(f"abstract: expected one obstruction on {args.supply_layer}, found {count}")

# Keep-out
# The writer obstructs each used layer over the whole die, which would close the keep-out to the
# chip's router. On each layer that the layout blocks there, the obstruction goes around it.
keepout = [(layer, tuple(value / 1000 for value in box)) for layer, box in routing_blockages(args.def_file).items()]
if not keepout:
    sys.exit(f"abstract: no routing blockage in {args.def_file}")
for layer, box in keepout:
    pattern = rf"(\n    LAYER {layer} ;\n)     RECT +(\S+) (\S+) (\S+) (\S+) ;"
    match = re.search(pattern, text[text.index("\n  OBS"):])
    if not match:
        sys.exit(f"abstract: no obstruction on {layer} to open the keep-out in")
    die = tuple(float(value) for value in match.groups()[1:])
    rects = "".join(f"     RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;\n" for a, b, c, d in around(die, box))
    start = text.index("\n  OBS") + match.start()
    text = text[:start] + match.group(1) + rects.rstrip("\n") + text[start + len(match.group(0)):]

with open(args.lef, "w") as file:
    file.write(text)
print("abstract: supply pins on " + args.supply_layer + ": " + ", ".join(f"{pin} {count} shapes" for pin, count in kept.items()))
print("abstract: keep-out open on " + " ".join(layer for layer, _ in keepout))
