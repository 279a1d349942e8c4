#!/usr/bin/env python3
"""Picture of an ECO's window of the top: cells, the spares that it took, and the wiring that
its scratch route added, coloured by layer."""
import argparse
import re
import sys

from check_spares import Layout, Unreadable, kit_library
from spare_picture import write_png

LAYER_COLOURS = {"M1": (200, 200, 200), "M2": (60, 140, 255), "M3": (60, 220, 90), "M4": (255, 200, 40)}
HALF_WIDTH = {"M1": 0.009, "M2": 0.012, "M3": 0.012, "M4": 0.016}


def routed_segments(def_file, nets):
    """(layer, x0, y0, x1, y1) in um of the listed nets' wire paths in a DEF's NETS section."""
    segments = []
    inside = False
    current = None
    units = 1000.0
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1)
            if current not in nets:
                continue
            match = re.search(r"(?:ROUTED|NEW) (M\d) \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)", line)
            if match:
                layer, x0, y0, x1, y1 = match.groups()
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
    scale = arguments.scale
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    pixels = bytearray(b"\x10" * (width * height * 3))

    def fill(box, colour):
        for row in range(max(0, int((box[1] - y0) * scale)), min(height, int((box[3] - y0) * scale) + 1)):
            line = height - 1 - row
            for column in range(max(0, int((box[0] - x0) * scale)), min(width, int((box[2] - x0) * scale) + 1)):
                pixels[(line * width + column) * 3:(line * width + column) * 3 + 3] = bytes(colour)

    # Cells dim, spares of the groups dark red, the ones the ECO took bright red
    for name, (master, place) in layout.components.items():
        if not place or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        box = layout.box(name)
        if box[2] < x0 or box[0] > x1 or box[3] < y0 or box[1] > y1:
            continue
        colour = (255, 50, 50) if name in used else (120, 30, 30) if name in layout.spares else (55, 55, 65)
        grow = 0.15 if name in used else 0.0
        fill((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow), colour)

    # The added wiring, lower layers first, then the used spares again on top
    used_boxes = [layout.box(name) for name in used if name in layout.components and layout.components[name][1]]
    segments = routed_segments(arguments.route_def, nets)
    for layer in ("M1", "M2", "M3", "M4"):
        grow = HALF_WIDTH[layer] * 1.5
        for segment_layer, a, b, c, d in segments:
            if segment_layer == layer:
                fill((min(a, c) - grow, min(b, d) - grow, max(a, c) + grow, max(b, d) + grow), LAYER_COLOURS[layer])
    for box in used_boxes:
        fill((box[0] - 0.15, box[1] - 0.15, box[2] + 0.15, box[3] + 0.15), (255, 50, 50))
    write_png(arguments.png, width, height, pixels)
    print(f"eco_picture: {len(segments)} added wire paths of {len(nets)} nets, {len(used)} cells of the cell list, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
