#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan rules of one level.

usage: check_floorplan.py slice|top DEF [--lef LEF ..]
Exits 1 on any violation, and 2 when an input cannot be read.
"""

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
]

# Targets of the floorplan
SLICE_UTILIZATION = (0.55, 0.78)
SLICE_OUTLINE = (139.536, 209.52)
SLICE_ASPECT = (1.4, 1.6)
SLICE_MACRO_SPAN = 0.75
CHANNEL_MIN = 14.0
SLICE_TOP_LAYER = 6
TOP_TOP_SIGNAL_LAYER = 7
TOP_SLICE_GAP_MAX = 12.0
KEEPOUT_SIZE = 40.0
STRIP_HEIGHT = 52.0
CHAIN_MAX = 1500
SLICE_CHAINS = 10
TOP_CHAINS = 46


class Design:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.special = []
        self.blockages = []
        self.nets = {}
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())

        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
            elif re.search(r"-\s+\S+\s+\S+", entry):
                name = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
                self.components[name[0]] = (name[1], None, None, None)

        section = self.section(text, "PINS")
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not match or "+ USE POWER" in entry or "+ USE GROUND" in entry:
                continue
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not place:
                self.pins[match.group(1)] = None
                continue
            self.pins[match.group(1)] = (layer.group(1), int(place.group(2)) / self.units, int(place.group(3)) / self.units)

        section = self.section(text, "BLOCKAGES")
        for entry in section.split(";"):
            match = re.search(r"-\s+(LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
            if match:
                kind = match.group(2) or "PLACEMENT"
                self.blockages.append((kind,) + tuple(int(value) / self.units for value in match.groups()[2:]))

        section = self.section(text, "SPECIALNETS")
        for statement in re.split(r"\+ ROUTED|\bNEW\b", section):
            self.special_shape(statement)

        section = self.section(text, "NETS")
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def special_shape(self, statement):
        match = re.match(r"\s*(M\d+)\s+(\d+)(.*)", statement, re.S)
        if not match:
            return
        layer, width, rest = match.groups()
        half = int(width) / 2 / self.units
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+)?\s*\)", rest)
        coordinates = []
        for x, y in points:
            x = coordinates[-1][0] if x == "*" else int(x) / self.units
            y = coordinates[-1][1] if y == "*" else int(y) / self.units
            coordinates.append((x, y))
        # Special wires end at their points; only the width spreads across the direction
        for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
            across_x = half if x1 == x2 else 0.0
            across_y = half if y1 == y2 else 0.0
            self.special.append((layer, min(x1, x2) - across_x, min(y1, y2) - across_y, max(x1, x2) + across_x, max(y1, y2) + across_y))
        via = re.search(r"\)\s+(via(\d)_(\d)\S*)", rest)
        if via and coordinates:
            x, y = coordinates[-1]
            for level in range(int(via.group(2)), int(via.group(3)) + 1):
                self.special.append(("M%d" % level, x - 0.1, y - 0.1, x + 0.1, y + 0.1))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) ([\d.]+)\s*$", line)
            if match:
                settings[match.group(1)] = float(match.group(2))
    return settings


def footprint(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(layer):
    return int(layer[1:]) if re.match(r"M\d+$", layer) else 0


def scan_fanout(design, by_pin, net, end):
    """Scan inputs and the chain end reached from a net, through buffers that repair added."""
    seen, queue, inputs, reached = {net}, [net], [], False
    while queue:
        current = queue.pop()
        reached = reached or current == end
        for inst, pin in design.nets.get(current, []):
            if pin == "SI" or (pin.startswith("scan_in[") and design.components.get(inst, ("",))[0] == "fre_slice"):
                inputs.append((inst, pin))
            elif pin == "A" and re.match(r"(BUF|INV|HB)", design.components.get(inst, ("",))[0]):
                following = by_pin.get((inst, "Y"))
                if following and following not in seen:
                    seen.add(following)
                    queue.append(following)
    return inputs, reached


def chains(design, count):
    """Trace each chain from scan_in[k] to scan_out[k]; returns {k: length} or a fault."""
    by_pin = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            by_pin[(inst, pin)] = net
    lengths = {}
    faults = []
    for chain in range(count):
        start = by_pin.get(("PIN", "scan_in[%d]" % chain))
        end = by_pin.get(("PIN", "scan_out[%d]" % chain))
        if start is None or end is None:
            faults.append("chain %d: scan_in or scan_out has no net" % chain)
            continue
        net, length, last = start, 0, None
        while True:
            inputs, reached = scan_fanout(design, by_pin, net, end)
            if reached and not inputs:
                break
            if len(inputs) != 1 or reached:
                faults.append("chain %d: net %s feeds %d scan inputs" % (chain, net, len(inputs) + reached))
                break
            last, pin = inputs[0]
            if pin == "SI":
                net = by_pin.get((last, "QN"))
                length += 1
            else:
                net = by_pin.get((last, pin.replace("scan_in", "scan_out")))
            if net is None or length > 100000:
                faults.append("chain %d: breaks after %s" % (chain, last))
                break
        if not faults or not faults[-1].startswith("chain %d:" % chain):
            lengths[chain] = length
            if length == 0 and count == SLICE_CHAINS:
                faults.append("chain %d: empty" % chain)
            if last and re.search(r"(^|\.)meta(\$|\[|$)", last):
                faults.append("chain %d: ends on synchronizer stage %s" % (chain, last))
    return lengths, faults


def check_slice(design, sizes, settings, faults):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    aspect = height / width
    if not SLICE_ASPECT[0] <= aspect <= SLICE_ASPECT[1]:
        faults.append("outline %.1f x %.1f um has aspect %.2f" % (width, height, aspect))
    if (settings.get("width"), settings.get("height")) != SLICE_OUTLINE:
        faults.append("floorplan setting outline is %s x %s um, not %s x %s um at RTL freeze"
                      % (settings.get("width"), settings.get("height"), *SLICE_OUTLINE))
    if abs(width - SLICE_OUTLINE[0]) > 0.001 or abs(height - SLICE_OUTLINE[1]) > 0.001:
        faults.append("outline %.3f x %.3f um, not %s x %s um at RTL freeze" % (width, height, *SLICE_OUTLINE))
    if settings.get("channel", 0) < CHANNEL_MIN:
        faults.append("floorplan setting channel is %s um" % settings.get("channel"))

    area = 0.0
    macros = []
    for name, (master, x, y, orient) in design.components.items():
        if master not in sizes:
            faults.append("no size for %s" % master)
            continue
        if x is None:
            faults.append("%s is not placed" % name)
            continue
        area += sizes[master][0] * sizes[master][1]
        if master == "fakeram_256x64":
            macros.append((name, footprint(sizes, master, x, y, orient), orient))
    utilization = area / (width * height)
    if not SLICE_UTILIZATION[0] <= utilization <= SLICE_UTILIZATION[1]:
        faults.append("utilization %.1f%% outside %.0f%% to %.0f%%" % (100 * utilization, 100 * SLICE_UTILIZATION[0], 100 * SLICE_UTILIZATION[1]))
    print("slice: outline %.1f x %.1f um, utilization %.1f%%, %d SRAMs" % (width, height, 100 * utilization, len(macros)))

    if len(macros) != 16:
        faults.append("%d SRAMs, not 16" % len(macros))
    for name, box, orient in macros:
        lane = re.search(r"lane[^0-9]*([0-9]+)", name)
        if orient not in ("N", "FN"):
            faults.append("%s has orientation %s" % (name, orient))
        if lane and (box[1] >= height / 2) != (lane.group(1) == "0"):
            faults.append("%s is not in the half of its lane" % name)
        if box[0] < width * (1 - SLICE_MACRO_SPAN):
            faults.append("%s starts at x %.1f, inside the inner %.0f%% of the width" % (name, box[0], 100 * (1 - SLICE_MACRO_SPAN)))

        # The pin edge must face another pin edge across a free channel
        edge = box[0] if orient == "N" else box[2]
        facing = [other for other in macros if other[0] != name and overlaps((0, box[1], width, box[3]), (0, other[1][1], width, other[1][3]))]
        partner = None
        for other_name, other, other_orient in facing:
            other_edge = other[0] if other_orient == "N" else other[2]
            if orient == "N" and other_orient == "FN" and other_edge <= edge:
                gap = edge - other_edge
            elif orient == "FN" and other_orient == "N" and other_edge >= edge:
                gap = other_edge - edge
            else:
                continue
            partner = gap if partner is None else min(partner, gap)
        if partner is None:
            faults.append("%s faces no other pin edge" % name)
        elif partner < CHANNEL_MIN:
            faults.append("%s faces its partner across %.2f um" % (name, partner))

    for pin, place in design.pins.items():
        if place is None:
            faults.append("pin %s is not placed" % pin)
            continue
        layer, x, y = place
        if abs(x - x0) > 0.1:
            faults.append("pin %s is at x %.2f, off the spine edge" % (pin, x))
        if layer_number(layer) > SLICE_TOP_LAYER:
            faults.append("pin %s is on %s" % (pin, layer))
    for shape in design.special:
        if layer_number(shape[0]) > SLICE_TOP_LAYER:
            faults.append("supply shape on %s" % shape[0])
            break

    lengths, chain_faults = chains(design, SLICE_CHAINS)
    faults.extend(chain_faults)
    report_chains(lengths, faults)


def check_top(design, sizes, settings, faults):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    centerline = width / 2
    slices = {name: value for name, value in design.components.items() if value[0] == "fre_slice"}
    print("top: die %.1f x %.1f um, %d slices" % (width, height, len(slices)))
    if len(slices) != 4:
        faults.append("%d slices, not 4" % len(slices))
    boxes = {}
    for name, (master, x, y, orient) in slices.items():
        port = int(re.search(r"(\d)$", name).group(1))
        box = footprint(sizes, master, x, y, orient)
        boxes[port] = box
        east = port % 2 == 1
        if orient != ("N" if east else "FN"):
            faults.append("%s has orientation %s" % (name, orient))
        if (box[0] > centerline) != east:
            faults.append("%s is on the wrong side of the spine" % name)
        if (box[1] > height / 2) != (port < 2):
            faults.append("%s is in the wrong row" % name)
    if len(boxes) == 4:
        gap = boxes[0][1] - boxes[2][3]
        if not 0 <= gap <= TOP_SLICE_GAP_MAX:
            faults.append("channel between slice rows is %.2f um" % gap)
        if boxes[2][1] < KEEPOUT_SIZE:
            faults.append("south slices start at y %.2f, inside the keep-out rows" % boxes[2][1])

    keepout = (centerline, 0.0, centerline + KEEPOUT_SIZE, KEEPOUT_SIZE)
    blocked = {kind for kind, *box in design.blockages if box[0] <= keepout[0] + 0.01 and box[2] >= keepout[2] - 0.01 and box[1] <= 0.01 and box[3] >= keepout[3] - 0.01}
    for kind in ["PLACEMENT"] + ["M%d" % level for level in range(1, 8)]:
        if kind not in blocked:
            faults.append("keep-out has no %s blockage" % kind.lower())
    for name, (master, x, y, orient) in design.components.items():
        if x is not None and master in sizes and overlaps(footprint(sizes, master, x, y, orient), keepout):
            faults.append("%s lies in the keep-out" % name)
    for shape in design.special:
        if layer_number(shape[0]) <= 7 and overlaps(shape[1:], keepout):
            faults.append("supply shape on %s enters the keep-out" % shape[0])
            break

    spine = (min(boxes[0][2], boxes[2][2]) if len(boxes) == 4 else 0, max(boxes[1][0], boxes[3][0]) if len(boxes) == 4 else width)
    for pin, place in design.pins.items():
        if place is None:
            faults.append("pin %s is not placed" % pin)
            continue
        layer, x, y = place
        if layer_number(layer) > TOP_TOP_SIGNAL_LAYER:
            faults.append("pin %s is on %s" % (pin, layer))
        if pin in ("clk", "rst_n") or re.match(r"p\d_desc_", pin):
            if abs(y - y1) > 0.1 or not spine[0] <= x <= spine[1]:
                faults.append("pin %s is not on the north edge of the spine" % pin)
        elif re.match(r"p\d_dec_", pin):
            if abs(y - y0) > 0.1 or x >= keepout[0]:
                faults.append("pin %s is not on the south edge west of the keep-out" % pin)
        elif re.match(r"h|scan_|test_mode", pin):
            if abs(x - x0) > 0.1 or y > STRIP_HEIGHT:
                faults.append("pin %s is not on the west edge of the strip" % pin)
        else:
            faults.append("pin %s has no side in the plan" % pin)
    for edge, pattern in (("north", r"p(\d)_desc_"), ("south", r"p(\d)_dec_")):
        spans = {}
        for pin, place in design.pins.items():
            match = re.match(pattern, pin)
            if match and place:
                spans.setdefault(int(match.group(1)), []).append(place[1])
        ordered = [spans[port] for port in sorted(spans)]
        for west, east in zip(ordered, ordered[1:]):
            if max(west) > min(east):
                faults.append("%s pins are not in port order from west to east" % edge)
                break

    lengths, chain_faults = chains(design, TOP_CHAINS)
    faults.extend(chain_faults)
    for chain in range(40):
        if lengths.get(chain, 1) != 0:
            faults.append("chain %d has top flops on its way through slice %d" % (chain, chain // 10))
    report_chains({chain: length for chain, length in lengths.items() if chain >= 40}, faults)


def report_chains(lengths, faults):
    if lengths:
        print("chains: %d, %d to %d flops" % (len(lengths), min(lengths.values()), max(lengths.values())))
    for chain, length in sorted(lengths.items()):
        if length > CHAIN_MAX:
            faults.append("chain %d has %d flops" % (chain, length))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", default=None)
    arguments = parser.parse_args()

    settings_file = arguments.settings or "flow/%s/floorplan.tcl" % arguments.level
    try:
        design = Design(arguments.def_file)
        sizes = read_sizes([os.path.join(PLATFORM, path) for path in KIT_LEFS] + arguments.lef)
        settings = read_settings(settings_file)
    except (OSError, AttributeError) as error:
        print("check_floorplan: cannot read the inputs: %s" % error)
        return 2

    faults = []
    if arguments.level == "slice":
        check_slice(design, sizes, settings, faults)
    else:
        check_top(design, sizes, settings, faults)
    for fault in faults:
        print("FAIL " + fault)
    print("floorplan check %s: %d violations" % ("passed" if not faults else "failed", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
