#!/usr/bin/env python3
"""Take the writer's abstract of the top to the form that integration reads: supply pins on the top layer only."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("writer_lef")
parser.add_argument("lef")
parser.add_argument("--supply-layer", required=True)
args = parser.parse_args()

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

# Obstructions
# The writer obstructs the supply layer over the whole die, pins included; it is left free
text = "\n".join(output)
text, count = re.subn(rf"\n    LAYER {args.supply_layer} ;\n     RECT [^\n]*;", "", text)
if count != 1:
    sys.exit(f"abstract: expected one obstruction on {args.supply_layer}, found {count}")

with open(args.lef, "w") as file:
    file.write(text)
print("abstract: supply pins on " + args.supply_layer + ": " + ", ".join(f"{pin} {count} shapes" for pin, count in kept.items()))
