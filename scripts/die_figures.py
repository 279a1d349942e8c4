#!/usr/bin/env python3
"""Figures of the die edge for integration: pins by edge from a final DEF, port slack from sign-off."""
import argparse
import re
import sys
from collections import defaultdict
from itertools import pairwise

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", re.S | re.M)
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
STRAP_UM = 10.0
PLACE = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not found:
        sys.exit(f"die_figures: no {name} section")
    return found.group(1)


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edge_of(x, y, width, height, slack):
    if y >= height - slack:
        return "north"
    if y <= slack:
        return "south"
    if x <= slack:
        return "west"
    if x >= width - slack:
        return "east"
    return "inside"


def pins_report(args):
    text = open(args.def_file).read()

    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not die:
        sys.exit("die_figures: no DIEAREA")
    x0, y0, x1, y1 = (int(value) / unit for value in die.groups())
    width, height = x1 - x0, y1 - y0
    print(f"die {width:.3f} x {height:.3f} um")

    # Blockages and macros
    for layer, *box in re.findall(r"- (LAYER \S+|PLACEMENT) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)",
                                  section(text, "BLOCKAGES")):
        bx0, by0, bx1, by1 = (int(value) / unit for value in box)
        print(f"blockage {layer.replace('LAYER ', '')} x {bx0:.3f} to {bx1:.3f}, y {by0:.3f} to {by1:.3f}")
    for name, x, y, orient in re.findall(rf"^\s*- (\S+) {re.escape(args.macro)} \+ \w+ \( (\d+) (\d+) \) (\w+)",
                                         section(text, "COMPONENTS"), re.M):
        print(f"macro {name} at x {int(x) / unit:.3f}, y {int(y) / unit:.3f}, {orient}")

    # Signal pins, as runs of one bus along each edge
    pins = defaultdict(list)
    supplies = {}
    for name, body in PIN.findall(section(text, "PINS")):
        place = PLACE.search(body)
        shapes = SHAPE.findall(body)
        if not place or not shapes:
            sys.exit(f"die_figures: pin {name} has no placed shape")
        px, py = int(place.group(1)), int(place.group(2))
        if re.search(r"USE (POWER|GROUND)", body):
            supplies[name] = [(layer, (px + int(a)) / unit, (py + int(b)) / unit, (px + int(c)) / unit,
                               (py + int(d)) / unit) for layer, a, b, c, d in shapes]
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        x, y = px / unit, py / unit
        edge = edge_of(x, y, width, height, 1.0)
        along = x if edge in ("north", "south") else y
        pins[edge].append((along, name, shapes[0][0], direction))

    total = 0
    for edge in ("north", "south", "west", "east", "inside"):
        if not pins[edge]:
            continue
        print(f"\n{edge}: {len(pins[edge])} pins")
        print(f"  {'bus':<18} {'dir':<7} {'pins':>5} {'layers':<10} {'from (um)':>10} {'to (um)':>10} "
              f"{'pitch (um)':>10} {'same layer':>10}")
        total += len(pins[edge])
        runs = defaultdict(list)
        for along, name, layer, direction in pins[edge]:
            runs[bus_of(name)[0]].append((along, layer, direction))
        for bus, members in sorted(runs.items(), key=lambda item: min(member[0] for member in item[1])):
            places = sorted(member[0] for member in members)
            layers = sorted({member[1] for member in members})
            pitch = (places[-1] - places[0]) / (len(places) - 1) if len(places) > 1 else 0.0
            same = [b - a for layer in layers
                    for a, b in pairwise(sorted(m[0] for m in members if m[1] == layer))]
            print(f"  {bus:<18} {members[0][2]:<7} {len(members):>5} {'/'.join(layers):<10} {places[0]:>10.3f} "
                  f"{places[-1]:>10.3f} {pitch:>10.3f} {min(same, default=0.0):>10.3f}")
    print(f"\n{total} signal pins")

    # Supply pins: straps across the die, and the short pieces where the grid meets its edge
    for net, shapes in sorted(supplies.items()):
        print(f"\nsupply {net}: {len(shapes)} shapes")
        by_layer = defaultdict(list)
        for layer, sx0, sy0, sx1, sy1 in shapes:
            by_layer[layer].append((sx0, sy0, sx1, sy1))
        for layer, boxes in sorted(by_layer.items(), key=lambda item: item[0][::-1]):
            straps = [box for box in boxes if max(box[2] - box[0], box[3] - box[1]) > STRAP_UM]
            stubs = len(boxes) - len(straps)
            line = f"  {layer}: {stubs} pieces at the die edge"
            if straps:
                axis = 0 if straps[0][3] - straps[0][1] > straps[0][2] - straps[0][0] else 1
                centres = sorted((box[axis] + box[axis + 2]) / 2 for box in straps)
                width = straps[0][axis + 2] - straps[0][axis]
                pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
                line += (f", {len(straps)} {'vertical' if axis == 0 else 'horizontal'} straps {width:.3f} um wide, "
                         f"centres {centres[0]:.3f} to {centres[-1]:.3f} um, pitch {pitch:.3f} um")
            print(line)


def port_group(name):
    return re.sub(r"^p\d_", "pN_", bus_of(name)[0])


def ports_report(args):
    """Worst slack at each port group, from sign-off's tables of the worst path to every endpoint.

    An output counts its own endpoint. An input counts the endpoints whose worst path starts at it,
    so a port whose paths are all beaten by worse ones from elsewhere shows none."""
    failed = False
    for mode in args.modes:
        for corner in args.corners:
            path = f"{args.signoff_dir}/timing/{mode}/{corner}/sta.tsv"
            try:
                rows = [line.rstrip("\n").split("\t") for line in open(path)]
            except OSError as error:
                sys.exit(f"die_figures: FAIL: {error}")
            worst = {}
            for row in rows:
                if row[0] != "slack":
                    continue
                if len(row) != 7:
                    sys.exit(f"die_figures: FAIL: unread slack row in {path}: {row}")
                _, side, role, at_port, slack, end, start = row
                if at_port == "1":
                    key = (port_group(end), "output", side)
                elif "/" not in start:
                    key = (port_group(start), "input", side)
                else:
                    continue
                worst[key] = min(worst.get(key, float("inf")), float(slack))
            if not worst:
                print(f"die_figures: FAIL: no port path in {path}")
                failed = True
                continue
            print(f"\n{mode} {corner}: worst slack in ps of the paths at each port group")
            print(f"  {'group':<18} {'dir':<7} {'setup':>10} {'hold':>10}")
            for group, direction in sorted({key[:2] for key in worst}, key=lambda key: (key[1], key[0])):
                setup = worst.get((group, direction, "max"))
                hold = worst.get((group, direction, "min"))
                show = lambda value: f"{value * 1000:>10.1f}" if value is not None else f"{'none':>10}"
                print(f"  {group:<18} {direction:<7} {show(setup)} {show(hold)}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="outline, blockages, macros and pins by edge of a final DEF")
    pins.add_argument("def_file")
    pins.add_argument("--macro", default="fre_slice", help="cell whose instances are listed")
    ports = commands.add_parser("ports", help="slack at the ports from a sign-off run's timing tables")
    ports.add_argument("signoff_dir", help="the level's sign-off output, such as build/signoff/fre_top")
    ports.add_argument("--modes", nargs="+", default=["func", "shift"])
    ports.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()
    sys.exit(pins_report(args) if args.command == "pins" else ports_report(args))


if __name__ == "__main__":
    main()
