#!/usr/bin/env python3
"""Check a level's LEF abstract against its final DEF: outline, pins by edge, supply pins, obstructions."""
import argparse
import re
import sys

from def_blockages import routing_blockages

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("def_file")
parser.add_argument("--supply-layer", required=True)
parser.add_argument("--obstruct", nargs="+", required=True, help="layers that must be obstructed over the whole die")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)


# Abstract

def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    section = None
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE" and section is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and section is None:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin["name"]:
                section = None
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif words[0] == "RECT" and section in ("pin", "obs"):
                try:
                    rect = tuple(round(float(value) * 1000) for value in words[1:5])
                except ValueError:
                    sys.exit(f"check_abstract: FAIL: {path}:{number}: unreadable rectangle")
                if section == "pin":
                    pin["shapes"].add((layer, rect))
                else:
                    macro["obs"].setdefault(layer, []).append(rect)
    return macro


# Final layout

def read_def(path):
    layout = {"pins": {}}
    pin = None
    shapes = []
    with open(path) as file:
        inside = False
        for number, line in enumerate(file, 1):
            if not inside:
                if line.startswith("DESIGN "):
                    layout["name"] = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = tuple(values[:4])
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                pin = {"name": words[1].replace("\\", ""), "direction": None, "use": "SIGNAL", "shapes": set()}
                layout["pins"][pin["name"]] = pin
                shapes = []
            for key in ("DIRECTION", "USE"):
                if key in words:
                    pin[key.lower()] = words[words.index(key) + 1]
            match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                shapes.append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                if orient != "N":
                    sys.exit(f"check_abstract: FAIL: {path}:{number}: pin {pin['name']} in orientation {orient}, which the check does not read")
                for layer, (x0, y0, x1, y1) in shapes:
                    pin["shapes"].add((layer, (x + x0, y + y0, x + x1, y + y1)))
                shapes = []
    for key in ("name", "units", "die"):
        if key not in layout:
            sys.exit(f"check_abstract: FAIL: {path}: no {key} found")
    if not layout["pins"]:
        sys.exit(f"check_abstract: FAIL: {path}: no pins found")
    if layout["units"] != 1000:
        sys.exit(f"check_abstract: FAIL: {path}: {layout['units']} units a micron, the check reads 1000")
    return layout


macro = read_lef(args.lef)
layout = read_def(args.def_file)
x0, y0, x1, y1 = layout["die"]

# Outline
if macro.get("name") != layout["name"]:
    fail(f"macro {macro.get('name')} for design {layout['name']}")
size = macro.get("size")
if size is None or (round(size[0] * 1000), round(size[1] * 1000)) != (x1 - x0, y1 - y0):
    fail(f"size {size} against the die ({(x1 - x0) / 1000} x {(y1 - y0) / 1000})")
if (x0, y0) != (0, 0) or macro.get("origin", (0.0, 0.0)) != (0.0, 0.0):
    fail(f"die at ({x0}, {y0}) or origin {macro.get('origin')}: the check needs both at 0 0")


def edge(rect):
    left, bottom, right, top = rect
    edges = [name for name, touches in (("west", left <= x0), ("east", right >= x1),
                                        ("south", bottom <= y0), ("north", top >= y1)) if touches]
    return edges[0] if len(edges) == 1 else None


# Signal pins
signal_def = {name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
signal_lef = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
for name in sorted(signal_def - signal_lef):
    fail(f"pin {name} of the layout is missing from the abstract")
for name in sorted(signal_lef - signal_def):
    fail(f"pin {name} of the abstract is not in the layout")
edges = {}
for name in sorted(signal_def & signal_lef):
    lef_pin, def_pin = macro["pins"][name], layout["pins"][name]
    if lef_pin["direction"] != def_pin["direction"]:
        fail(f"pin {name} is {lef_pin['direction']} in the abstract, {def_pin['direction']} in the layout")
    if lef_pin["shapes"] != def_pin["shapes"]:
        fail(f"pin {name}: abstract {sorted(lef_pin['shapes'])}, layout {sorted(def_pin['shapes'])}")
    sides = {edge(rect) for _, rect in lef_pin["shapes"]}
    if len(sides) != 1 or None in sides:
        fail(f"pin {name} does not lie on one edge of the die")
        continue
    side = sides.pop()
    layers = sorted({layer for layer, _ in lef_pin["shapes"]})
    edges.setdefault(side, {}).setdefault("/".join(layers), 0)
    edges[side]["/".join(layers)] += 1

# Supply pins
supply_def = {name: pin for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
if not supply_def:
    fail("the layout has no supply pin")
supply_shapes = []
for name, def_pin in sorted(supply_def.items()):
    lef_pin = macro["pins"].get(name)
    if lef_pin is None:
        fail(f"supply pin {name} is missing from the abstract")
        continue
    if lef_pin["use"] != def_pin["use"]:
        fail(f"supply pin {name} is {lef_pin['use']} in the abstract, {def_pin['use']} in the layout")
    wanted = {shape for shape in def_pin["shapes"] if shape[0] == args.supply_layer}
    other = sorted({layer for layer, _ in lef_pin["shapes"]} - {args.supply_layer})
    if other:
        fail(f"supply pin {name} has shapes on {', '.join(other)}, not only on {args.supply_layer}")
    if not wanted:
        fail(f"supply pin {name} has no shape on {args.supply_layer} in the layout")
    if {shape for shape in lef_pin["shapes"] if shape[0] == args.supply_layer} != wanted:
        fail(f"supply pin {name}: the abstract's {args.supply_layer} shapes differ from the layout's ({len(wanted)})")
    supply_shapes += [rect for _, rect in wanted]

# Obstructions
# Each listed layer is obstructed over the whole die, except where the layout's routing blockages
# keep an area free for the chip (the process monitor keep-out), which must stay open
def covered(piece, rects):
    left, bottom, right, top = piece
    return any(a <= left and b <= bottom and c >= right and d >= top for a, b, c, d in rects)


blockages = routing_blockages(args.def_file)
for layer in args.obstruct:
    rects = macro["obs"].get(layer, [])
    box = blockages.get(layer)
    if box is None:
        pieces = [(x0, y0, x1, y1)]
    else:
        bx0, by0, bx1, by1 = box
        pieces = [piece for piece in [(x0, y0, bx0, y1), (bx1, y0, x1, y1), (bx0, y0, bx1, by0), (bx0, by1, bx1, y1)]
                  if piece[2] > piece[0] and piece[3] > piece[1]]
        if any(a < bx1 and bx0 < c and b < by1 and by0 < d for a, b, c, d in rects):
            fail(f"an obstruction on {layer} closes the keep-out at {tuple(value / 1000 for value in box)}")
    if not all(covered(piece, rects) for piece in pieces):
        fail(f"no obstruction over the whole die on {layer}" + (" around the keep-out" if box else ""))
for left, bottom, right, top in macro["obs"].get(args.supply_layer, []):
    if any(left < pin[2] and pin[0] < right and bottom < pin[3] and pin[1] < top for pin in supply_shapes):
        fail(f"an obstruction on {args.supply_layer} covers a supply pin")
        break

# Report
print(f"check_abstract: {args.lef} against {args.def_file}")
print(f"  outline {macro.get('name')} {size[0] if size else '?'} x {size[1] if size else '?'} um")
for side in ("north", "south", "east", "west"):
    for layers, count in sorted(edges.get(side, {}).items()):
        print(f"  {side:5} {count:4} signal pins on {layers}")
supply_counts = [f"{name} {len(macro['pins'].get(name, {}).get('shapes', ()))} shapes" for name in sorted(supply_def)]
print(f"  supply {', '.join(supply_counts)} on {args.supply_layer}")
print(f"  obstructed {' '.join(layer for layer in args.obstruct if layer in macro['obs'])}")
print(f"  keep-out open on {' '.join(layer for layer in args.obstruct if layer in blockages)}")
for message in failures:
    print(f"FAIL: {message}")
print("ABSTRACT " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
