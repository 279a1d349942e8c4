#!/usr/bin/env python3
"""Picture of an ECO's window of the top: cells, the spares that it took, and the wiring that
its scratch route added, coloured by layer."""
import argparse
import os
import re
import sys

from check_spares import Layout, Unreadable, kit_library
from spare_picture import Picture

# The ECO's own reader of a DEF's net entries and their wiring
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "eco1"))
from splice import net_entries, routing  # noqa: E402

LAYER_COLOURS = {"M1": (200, 200, 200), "M2": (60, 140, 255), "M3": (60, 220, 90), "M4": (255, 200, 40)}
HALF_WIDTH = {"M1": 0.009, "M2": 0.012, "M3": 0.012, "M4": 0.016}
SEGMENT = r"(?:ROUTED|NEW) (M\d) \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)"


def routed_segments(def_file, nets, units):
    """(layer, x0, y0, x1, y1) in um of the listed nets' wire paths in a DEF's NETS section."""
    lines = open(def_file).readlines()
    segments = []
    for start, end, name in net_entries(lines):
        wiring = routing(lines[start:end]) if name in nets else None
        for layer, x0, y0, x1, y1 in re.findall(SEGMENT, wiring or ""):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            segments.append((layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_def", help="the ECO's final DEF, for the cells")
    parser.add_argument("route_def", help="the ECO's scratch route, for the wiring it added")
    parser.add_argument("changes", help="the list of changed nets that the ECO's patch step wrote")
    parser.add_argument("cells", help="the ECO's cell list")
    parser.add_argument("png")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="um")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    parser.add_argument("--lef", nargs="*", default=[], help="more LEF files, such as a hardened block's abstract")
    arguments = parser.parse_args()
    try:
        layout = Layout(arguments.final_def, kit_library(arguments.lef))
    except Unreadable as error:
        print(f"eco_picture: FAIL: {error}")
        return 2
    nets = {line.split()[1] for line in open(arguments.changes) if line.strip() and not line.startswith("#")}
    used = {line.split()[0] for line in open(arguments.cells) if line.strip() and not line.startswith("#")}
    x0, y0, x1, y1 = arguments.window
    picture = Picture(arguments.window, arguments.scale, background=(16, 16, 16))

    # Cells dim and spares of the groups dark red; the ones the ECO took come last, bright red
    for name, (master, place) in layout.components.items():
        if not place or master.startswith(("FILLER", "DECAP", "TAPCELL")) or name in used:
            continue
        box = layout.box(name)
        if box[2] < x0 or box[0] > x1 or box[3] < y0 or box[1] > y1:
            continue
        picture.fill(box, (120, 30, 30) if name in layout.spares else (55, 55, 65))

    # The added wiring, lower layers first
    segments = routed_segments(arguments.route_def, nets, layout.units)
    for layer in ("M1", "M2", "M3", "M4"):
        for segment_layer, a, b, c, d in segments:
            if segment_layer == layer:
                picture.fill((min(a, c), min(b, d), max(a, c), max(b, d)), LAYER_COLOURS[layer], grow=HALF_WIDTH[layer] * 1.5)
    for name in used:
        if name in layout.components and layout.components[name][1]:
            picture.fill(layout.box(name), (255, 50, 50), grow=0.15)
    picture.write(arguments.png)
    print(f"eco_picture: {len(segments)} added wire paths of {len(nets)} nets, {len(used)} cells of the cell list, "
          f"{picture.width} x {picture.height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
