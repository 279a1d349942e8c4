#!/usr/bin/env python3
"""Fail on a routed level with a router marker, an unrouted net or metal in the keep-out.

usage: check_route.py BUILD [--eco] [--keepout]
Reads BUILD/5_2_route_drc.rpt (the router's marker report, empty when clean),
BUILD/6_final_open_nets.txt (written by the final stage) and, with --eco,
BUILD/5_3_eco_markers.txt (the marker count after the routed repair).
With --keepout it takes the process monitor keep-out from the blockages of
BUILD/6_final.def and fails on any wire, via, patch or fill of that DEF, or any
shape of the merged BUILD/6_final.gds, that overlaps it on M1 to M7 or V1 to V7.
Exits 1 on a marker, an unrouted net or a shape in the keep-out, and 2 when a
file is missing or a line cannot be read.
"""

import argparse
import os
import re
import sys
import time

PLATFORM = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
LAYER_MAP = "KLayout/asap7.lyt"
KEEPOUT_LAYERS = ["M%d" % level for level in range(1, 8)] + ["V%d" % level for level in range(1, 8)]
REPORT_LIMIT = 20

# DEF orientations as maps of a point
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"check_route: cannot read {path}: {error}")
        sys.exit(2)


def figure(text, pattern, path):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        print(f"check_route: no line matching '{pattern}' in {path}")
        sys.exit(2)
    return int(match.group(1))


def unreadable(message):
    print(f"check_route: {message}")
    sys.exit(2)


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def overlaps(rect, box):
    return rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]


def placed(rect, x, y, orient="N"):
    turn = ORIENTS[orient]
    corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


# Technology LEF: default widths and fixed vias, in DEF units

def read_lef(path, units):
    text = read(path)
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1\b", text, re.S | re.M):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width:
            widths[name] = float(width.group(1)) * units
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1\b", text, re.S | re.M):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", body, re.S):
            for rect in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", rects):
                shapes.append((layer, tuple(float(value) * units for value in rect)))
        if not shapes:
            unreadable(f"{path}: via {name} has no rectangles")
        vias[name] = shapes
    if not widths or not vias:
        unreadable(f"{path}: no layer widths or vias")
    return widths, vias


# DEF vias, drawn or made by a via rule

VIA_FIELDS = {"LAYERS": 3, "CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}


def rule_via(fields):
    bottom, cut, top = fields["LAYERS"]
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    return [
        (cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)),
        (bottom, placed((-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y), origin_x + offsets[0], origin_y + offsets[1])),
        (top, placed((-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y), origin_x + offsets[2], origin_y + offsets[3])),
    ]


def read_def_vias(text, path):
    vias = {}
    for statement in text.split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        fields = {}
        shapes = []
        for index, token in enumerate(tokens):
            if token in VIA_FIELDS:
                fields[token] = tokens[index + 1:index + 1 + VIA_FIELDS[token]]
            elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                values = []
                for value in tokens[index + 2:]:
                    if value == "+":
                        break
                    if value not in ("(", ")"):
                        values.append(int(value))
                shapes.append((tokens[index + 1], (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))))
        try:
            vias[name] = rule_via(fields) if "VIARULE" in tokens else shapes
        except (KeyError, ValueError) as error:
            unreadable(f"{path}: via {name} cannot be read ({error})")
        if not vias[name]:
            unreadable(f"{path}: via {name} has no shapes")
    return vias


def read_rules(text):
    rules = {}
    for name, body in re.findall(r"-\s+(\S+)(.*?);", text or "", re.S):
        rules[name] = {layer: float(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    return rules


# Routing of NETS and SPECIALNETS, as rectangles on their layers

class Routing:
    def __init__(self, widths, rules, vias, path):
        self.widths = widths
        self.rules = rules
        self.vias = vias
        self.path = path
        self.shapes = []

    def read(self, text, special):
        for statement in text.split(";"):
            tokens = statement.split()
            if len(tokens) >= 2 and tokens[0] == "-":
                try:
                    Net(self, tokens, special).read()
                except (IndexError, ValueError, TypeError) as error:
                    unreadable(f"{self.path}: net {tokens[1]} cannot be read ({error})")

    def width(self, layer, rule):
        if rule and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if layer not in self.widths:
            unreadable(f"{self.path}: no width for layer {layer}")
        return self.widths[layer]

    def via(self, name, x, y, orient, net):
        if name not in self.vias:
            unreadable(f"{self.path}: net {net} uses unknown via {name}")
        for layer, rect in self.vias[name]:
            self.shapes.append((layer, placed(rect, x, y, orient), net, "via " + name))


class Net:
    def __init__(self, routing, tokens, special):
        self.routing = routing
        self.tokens = tokens
        self.special = special
        self.name = tokens[1]
        self.rule = None
        self.layer = None
        self.width = 0.0
        self.wire_rule = None
        self.last = None

    def add(self, layer, rect, kind):
        self.routing.shapes.append((layer, rect, self.name, kind))

    # One routing statement: layer, then a width for special wiring or a taper for regular
    def start(self, index):
        tokens = self.tokens
        self.layer = tokens[index]
        self.wire_rule = self.rule
        self.last = None
        index += 1
        if self.special:
            self.width = float(tokens[index])
            return index + 1
        while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[index] == "TAPER":
                self.wire_rule = None
                index += 1
            else:
                if tokens[index] == "TAPERRULE":
                    self.wire_rule = tokens[index + 1]
                index += 2
        self.width = self.routing.width(self.layer, self.wire_rule)
        return index

    # Regular wires reach half their width past each point unless the point gives its own extension
    def point(self, index):
        end = self.tokens.index(")", index)
        values = self.tokens[index + 1:end]
        x = self.last[0] if values[0] == "*" else int(values[0])
        y = self.last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) > 2 else (0 if self.special else self.width / 2)
        return (x, y, extension), end + 1

    def segment(self, start, end):
        half = self.width / 2
        (x1, y1, extension1), (x2, y2, extension2) = start, end
        if y1 == y2 and x1 != x2:
            (left, left_extension), (right, right_extension) = sorted(((x1, extension1), (x2, extension2)))
            rect = (left - left_extension, y1 - half, right + right_extension, y1 + half)
        elif x1 == x2 and y1 != y2:
            (low, low_extension), (high, high_extension) = sorted(((y1, extension1), (y2, extension2)))
            rect = (x1 - half, low - low_extension, x1 + half, high + high_extension)
        else:
            reach = max(half, extension1, extension2)
            rect = (min(x1, x2) - reach, min(y1, y2) - reach, max(x1, x2) + reach, max(y1, y2) + reach)
        self.add(self.layer, rect, "wire")

    def points(self, index):
        found = []
        while index < len(self.tokens) and self.tokens[index] == "(":
            end = self.tokens.index(")", index)
            found.append((int(self.tokens[index + 1]), int(self.tokens[index + 2])))
            index = end + 1
        return found, index

    # Special shapes outside the wiring statements
    def special_shape(self, keyword, index):
        tokens = self.tokens
        if keyword in ("RECT", "POLYGON"):
            layer = tokens[index]
            index += 1
            while tokens[index] == "MASK":
                index += 2
            found, index = self.points(index)
            xs = [x for x, _ in found]
            ys = [y for _, y in found]
            self.add(layer, (min(xs), min(ys), max(xs), max(ys)), keyword.lower())
            return index
        via = tokens[index]
        orient = "N"
        index += 1
        if tokens[index] in ORIENTS:
            orient = tokens[index]
            index += 1
        found, index = self.points(index)
        for x, y in found:
            self.routing.via(via, x, y, orient, self.name)
        return index

    def read(self):
        tokens = self.tokens
        wiring = False
        virtual = False
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                index += 2
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    wiring = True
                    index = self.start(index)
                elif keyword in ("SHAPE", "STYLE", "MASK") and wiring:
                    index += 1
                elif keyword == "NONDEFAULTRULE":
                    self.rule = tokens[index]
                    index += 1
                elif keyword in ("RECT", "POLYGON", "VIA") and self.special:
                    wiring = False
                    index = self.special_shape(keyword, index)
                else:
                    wiring = False
            elif not wiring:
                index += 1
            elif token == "NEW":
                index = self.start(index + 1)
            elif token == "(":
                here, index = self.point(index)
                if self.last is not None and not virtual:
                    self.segment(self.last, here)
                self.last = here
                virtual = False
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token == "MASK":
                index += 2
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                x, y = self.last[0], self.last[1]
                self.add(self.layer, (x + dx1, y + dy1, x + dx2, y + dy2), "patch")
                index += 7
            else:
                index = self.via(token, index + 1)

    # A via at the last point; the wire goes on in its other metal
    def via(self, name, index):
        orient = "N"
        if index < len(self.tokens) and self.tokens[index] in ORIENTS:
            orient = self.tokens[index]
            index += 1
        self.routing.via(name, self.last[0], self.last[1], orient, self.name)
        metals = [layer for layer, _ in self.routing.vias[name] if re.match(r"M\d+$", layer) and layer != self.layer]
        if metals:
            self.layer = metals[0]
            if not self.special:
                self.width = self.routing.width(self.layer, self.wire_rule)
        return index


def read_fills(text, routing):
    for statement in text.split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        if tokens[1] == "VIA":
            for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                routing.via(tokens[2], int(x), int(y), "N", "FILLS")
            continue
        for shape in re.findall(r"(?:RECT|POLYGON)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", statement):
            values = [int(value) for value in re.findall(r"-?\d+", shape)]
            rect = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            routing.shapes.append((tokens[2], rect, "FILLS", "fill"))


def keepout_box(text, path):
    blocked = {}
    for kind, box in re.findall(r"-\s+(LAYER \S+|PLACEMENT)[^;]*?RECT (\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))", text or ""):
        box = tuple(int(value) for value in re.findall(r"-?\d+", box))
        blocked.setdefault(box, set()).add(kind.replace("LAYER ", ""))
    wanted = {"PLACEMENT"} | {"M%d" % level for level in range(1, 8)}
    boxes = [box for box, kinds in blocked.items() if wanted <= kinds]
    if len(boxes) != 1:
        unreadable(f"{path}: {len(boxes)} rectangles blocked for placement and on M1 to M7, expected the one keep-out")
    return boxes[0]


def check_def(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not units or not design:
        unreadable(f"{path}: no units or design name")
    units = int(units.group(1))
    box = keepout_box(section(text, "BLOCKAGES"), path)
    widths, vias = read_lef(os.path.join(PLATFORM, TECH_LEF), units)
    vias.update(read_def_vias(section(text, "VIAS") or "", path))

    routing = Routing(widths, read_rules(section(text, "NONDEFAULTRULES")), vias, path)
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        body = section(text, name)
        if body is None:
            unreadable(f"{path}: no {name} section")
        routing.read(body, special)
    read_fills(section(text, "FILLS") or "", routing)

    checked = [shape for shape in routing.shapes if shape[0] in KEEPOUT_LAYERS]
    inside = [shape for shape in checked if overlaps(shape[1], box)]
    box_um = tuple(value / units for value in box)
    print("check_route: keep-out x %.3f to %.3f, y %.3f to %.3f um (from the blockages of %s)" % (box_um[0], box_um[2], box_um[1], box_um[3], path))
    print(f"check_route: {path}: {len(checked)} shapes on M1 to M7 and V1 to V7, {len(inside)} in the keep-out")
    for layer, rect, net, kind in inside[:REPORT_LIMIT]:
        print("  %s %s of %s at x %.3f to %.3f, y %.3f to %.3f um" % (layer, kind, net, rect[0] / units, rect[2] / units, rect[1] / units, rect[3] / units))
    if not checked:
        unreadable(f"{path}: no routing read on M1 to M7")
    return box_um, design.group(1), len(inside)


def layer_numbers(path):
    text = read(path)
    match = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    entries = dict((name, int(number)) for name, number in re.findall(r"'(\w+) : (\d+)/\d+'", match.group(1) if match else ""))
    missing = [name for name in KEEPOUT_LAYERS if name not in entries]
    if missing:
        unreadable(f"{path}: no layer number for {', '.join(missing)}")
    return {name: entries[name] for name in KEEPOUT_LAYERS}


def check_gds(path, box_um, design):
    try:
        import klayout.db as db
    except ImportError:
        unreadable("klayout.db cannot be imported; run with PYTHON_EXE")
    if not os.path.isfile(path):
        unreadable(f"cannot read {path}: no such file")

    # Every datatype of each layer is read, so pins, labels and any fill count as well
    numbers = layer_numbers(os.path.join(PLATFORM, LAYER_MAP))
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    for index, (name, number) in enumerate(numbers.items()):
        options.layer_map.map("%d/* : %s (%d/0)" % (number, name, number), index)
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        unreadable(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        unreadable(f"{path}: top cells {[cell.name for cell in tops]}, expected {design}")
    top = tops[0]

    box = db.DBox(*box_um).to_itype(layout.dbu)
    keepout = db.Region(box)
    stored = 0
    inside = []
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        stored += sum(layout.cell(cell).shapes(index).size() for cell in top.called_cells() + [top.cell_index()])
        shapes = db.RecursiveShapeIterator(layout, top, index, box, True)
        shapes.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
        while not shapes.at_end():
            polygon = shapes.shape().polygon.transformed(shapes.trans())
            if not (db.Region(polygon) & keepout).is_empty():
                inside.append((name, polygon.bbox().to_dtype(layout.dbu), shapes.cell().name))
            shapes.next()

    print(f"check_route: {path}: {stored} shapes on M1 to M7 and V1 to V7 in {len(top.called_cells()) + 1} cells, {len(inside)} in the keep-out")
    for name, bbox, cell in inside[:REPORT_LIMIT]:
        print("  %s shape of %s at x %.3f to %.3f, y %.3f to %.3f um" % (name, cell, bbox.left, bbox.right, bbox.bottom, bbox.top))
    if stored == 0:
        unreadable(f"{path}: no shapes on M1 to M7")
    return len(inside)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--eco", action="store_true")
    parser.add_argument("--keepout", action="store_true")
    args = parser.parse_args()
    failed = False

    path = f"{args.build}/5_2_route_drc.rpt"
    markers = read(path).count("violation type")
    print(f"check_route: {path}: {markers} router markers")
    failed |= markers > 0

    if args.eco:
        path = f"{args.build}/5_3_eco_markers.txt"
        count = figure(read(path), r"^router markers after the ECO: (\d+)$", path)
        print(f"check_route: {path}: {count} router markers after the ECO")
        failed |= count > 0

    path = f"{args.build}/6_final_open_nets.txt"
    text = read(path)
    checked = figure(text, r"^nets checked: (\d+)$", path)
    count = figure(text, r"^unrouted nets: (\d+)$", path)
    print(f"check_route: {path}: {count} of {checked} nets unrouted")
    failed |= count > 0 or checked == 0

    if args.keepout:
        started = time.time()
        box_um, design, in_def = check_def(f"{args.build}/6_final.def")
        in_gds = check_gds(f"{args.build}/6_final.gds", box_um, design)
        print("check_route: keep-out read in %.1f s" % (time.time() - started))
        failed |= in_def > 0 or in_gds > 0

    print("check_route: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
