#!/usr/bin/env python3
"""Bad copies of a level's placed and final DEF, one spare-cell fault a case, each with its reason."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares as check  # noqa: E402


class Source:
    """A DEF as text, edited by exact statements so that every other line stays as written."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()

    def section(self, name):
        start = self.text.find(f"\n{name} ")
        end = self.text.find(f"\nEND {name}", start)
        if start < 0 or end < 0:
            raise SystemExit(f"bad_spares: no {name} section in {self.path}")
        return start, end

    def statement(self, section, name):
        start, end = self.section(section)
        match = re.compile(r"\n    - " + re.escape(name) + r" ").search(self.text, start, end)
        if not match:
            raise SystemExit(f"bad_spares: no {section} statement {name} in {self.path}")
        return match.start() + 1, match.end()

    def move(self, instance, dx, dy):
        begin, _ = self.statement("COMPONENTS", instance)
        line_end = self.text.index("\n", begin)
        line = self.text[begin:line_end]
        match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
        x, y = int(match.group(1)) + dx, int(match.group(2)) + dy
        self.text = self.text[:begin] + line[:match.start()] + f"( {x} {y} )" + line[match.end():] + self.text[line_end:]

    def disconnect(self, instance, pin):
        count = len(re.findall(r"\( " + re.escape(instance) + " " + re.escape(pin) + r" \) ?", self.text))
        if count != 1:
            raise SystemExit(f"bad_spares: {instance}/{pin} is on {count} nets in {self.path}")
        self.text = re.sub(r"\( " + re.escape(instance) + " " + re.escape(pin) + r" \) ?", "", self.text)

    def connect(self, section, net, instance, pin):
        _, end = self.statement(section, net)
        self.text = self.text[:end] + f"( {instance} {pin} ) " + self.text[end:]

    def remove(self, instance):
        begin, _ = self.statement("COMPONENTS", instance)
        self.text = self.text[:begin] + self.text[self.text.index("\n", begin) + 1:]
        self.text = re.sub(r"\( " + re.escape(instance) + r" \S+ \) ?", "", self.text)
        match = re.search(r"^COMPONENTS (\d+) ;", self.text, re.M)
        self.text = self.text[:match.start(1)] + str(int(match.group(1)) - 1) + self.text[match.end(1):]

    def ground(self):
        start, end = self.section("SPECIALNETS")
        match = re.compile(r"\n    - (\S+) [^\n]*\+ USE GROUND").search(self.text, start, end)
        if not match:
            raise SystemExit(f"bad_spares: no ground net in {self.path}")
        return match.group(1)

    def remove_spares(self):
        start, end = self.section("COMPONENTS")
        components, count = re.subn(r"\n    - spare_\S+ [^\n]*", "", self.text[start:end])
        self.text = self.text[:start] + components + self.text[end:]
        self.text = re.sub(r"\( spare_\S+ \S+ \) ?", "", self.text)
        match = re.search(r"^COMPONENTS (\d+) ;", self.text, re.M)
        self.text = self.text[:match.start(1)] + str(int(match.group(1)) - count) + self.text[match.end(1):]

    def cut(self, fraction):
        self.text = self.text[:int(len(self.text) * fraction)]


def write_case(root, case, reason, good, **edited):
    folder = os.path.join(root, case)
    os.makedirs(folder, exist_ok=True)
    for name, path in good.items():
        target = os.path.join(folder, name)
        if os.path.lexists(target):
            os.remove(target)
        if name in edited:
            with open(target, "w") as handle:
                handle.write(edited[name])
        else:
            os.symlink(os.path.abspath(path), target)
    with open(os.path.join(folder, "reason"), "w") as handle:
        handle.write(reason + "\n")
    print(f"{case}: {reason}")


def far_spares(layout, roles, bound):
    """The spare, or failing that the group, whose absence leaves a register farthest from its kind."""
    registers = []
    for name, (master, _) in layout.components.items():
        if name not in layout.spares and check.REGISTER.match(master):
            registers.append((layout.port_behind(name, "CLK")[0], layout.centre(name)))
    targets = defaultdict(list)
    members = defaultdict(list)
    for name in layout.spares:
        group, role = check.spare_role(name, roles)
        members[group].append(name)
        if role.kind == "flop":
            targets["flop on " + layout.port_behind(name, "CLK")[0]].append((name, group, layout.centre(name)))
        elif role.kind not in check.NOT_GATES:
            targets[role.kind].append((name, group, layout.centre(name)))

    # What each register would have left without its nearest spare, or without that spare's group
    without_spare = {}
    without_group = {}
    for kind, spares in targets.items():
        for clock, (x, y) in registers:
            if kind.startswith("flop on ") and kind != "flop on " + clock:
                continue
            lengths = sorted((abs(where[0] - x) + abs(where[1] - y), name, group) for name, group, where in spares)
            if len(lengths) < 2:
                continue
            _, nearest, group = lengths[0]
            spare_left = (lengths[1][0], kind, [nearest])
            group_left = next(((length, kind, members[group]) for length, _, other in lengths if other != group), None)
            if spare_left[0] > without_spare.get(nearest, (0,))[0]:
                without_spare[nearest] = spare_left
            if group_left and group_left[0] > without_group.get(group, (0,))[0]:
                without_group[group] = group_left
    for choices in (without_spare, without_group):
        if choices:
            pick = max(choices.values(), key=lambda entry: entry[0])
            if pick[0] > bound:
                return pick[1], pick[2]
    raise SystemExit(f"bad_spares: moving a single spare or group leaves every register within {bound:g} um of its kind")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(check.LEVELS))
    parser.add_argument("cells")
    parser.add_argument("spares")
    parser.add_argument("placed")
    parser.add_argument("final")
    parser.add_argument("out")
    parser.add_argument("--max", type=float, required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    _, roles = check.read_table(arguments.cells)
    _, cells = check.read_plan(arguments.spares)
    library = check.kit_library(arguments.lef)
    placed = check.Layout(arguments.placed, library)
    final = check.Layout(arguments.final, library)
    good = {"spares.txt": arguments.spares, "placed.def": arguments.placed, "final.def": arguments.final}
    os.makedirs(arguments.out, exist_ok=True)
    units = final.units

    gates = [cell for cell in cells.values() if roles[cell["role"]].kind not in check.NOT_GATES and roles[cell["role"]].held]
    flops = [cell for cell in cells.values() if roles[cell["role"]].kind == "flop"]
    if not gates or not flops:
        raise SystemExit("bad_spares: the spare list has no gate with a held pin or no flop")

    # A spare, or its whole group where the grid is dense, moved to the far corner of the die
    kind, names = far_spares(placed, roles, arguments.max)
    source = Source(arguments.placed)
    die = [int(value) for value in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", source.text).groups()]
    _, x, y, _ = placed.components[names[0]][1]
    dx = (0 if x > die[0] / 2 else die[0] - 5000) - x
    dy = (0 if y > die[1] / 2 else die[1] - 5000) - y
    for name in names:
        source.move(name, dx, dy)
    write_case(arguments.out, "far", f"from the nearest spare {kind} (", good, **{"placed.def": source.text})

    # No spare at all
    source = Source(arguments.placed)
    source.remove_spares()
    write_case(arguments.out, "none", "holds no spare cell", good, **{"placed.def": source.text})

    # A register whose clock pin is left open
    register = next(name for name, (master, _) in placed.components.items()
                    if check.REGISTER.match(master) and name not in placed.spares)
    source = Source(arguments.placed)
    source.disconnect(register, "CLK")
    write_case(arguments.out, "untraced", f"{register}/CLK is unconnected", good, **{"placed.def": source.text})

    # A spare flop on another clock, ungated
    clocks = {}
    for name, (master, _) in final.components.items():
        if check.REGISTER.match(master):
            clock, passed, _ = final.port_behind(name, "CLK")
            if clock and not any(step == "clock gate" for step, _ in passed):
                clocks.setdefault(clock, final.pin_net[(name, "CLK")])
    flop = next((cell for cell in flops if any(clock != roles[cell["role"]].clock for clock in clocks)), None)
    if flop is None:
        raise SystemExit(f"bad_spares: {arguments.final} has one clock, so no spare flop can go onto another")
    planned = roles[flop["role"]].clock
    other = sorted(clock for clock in clocks if clock != planned)[0]
    source = Source(arguments.final)
    source.disconnect(flop["name"], "CLK")
    source.connect("NETS", clocks[other], flop["name"], "CLK")
    write_case(arguments.out, "wrong_clock", f"{flop['name']}/CLK is on clock {other}, planned {planned}", good,
               **{"final.def": source.text})

    # A spare gate input on the ground net
    gate = gates[0]
    pin = roles[gate["role"]].held[-1]
    source = Source(arguments.final)
    ground = source.ground()
    source.disconnect(gate["name"], pin)
    source.connect("SPECIALNETS", ground, gate["name"], pin)
    write_case(arguments.out, "supply", f"{gate['name']}/{pin} is on supply net {ground}", good, **{"final.def": source.text})

    # A spare moved by one row after placement
    moved = gates[1] if len(gates) > 1 else gates[0]
    source = Source(arguments.final)
    source.move(moved["name"], 0, round(0.27 * units))
    write_case(arguments.out, "moved", f"{moved['name']} moved between placed and final", good, **{"final.def": source.text})

    # A spare lost on the way to the final layout
    lost = gates[-1]
    source = Source(arguments.final)
    source.remove(lost["name"])
    write_case(arguments.out, "missing", f"{lost['name']} is missing from the final DEF", good, **{"final.def": source.text})

    # A spare flop behind a clock gate of its own clock
    flop = flops[0]
    planned = roles[flop["role"]].clock
    fx, fy = final.centre(flop["name"])
    gated = []
    for name, (master, place) in final.components.items():
        if check.CLOCK_GATE.match(master) and place and final.port_behind(name, "CLK")[0] == planned:
            output = final.pin_net.get((name, "GCLK"))
            if output:
                x, y = final.centre(name)
                gated.append((abs(x - fx) + abs(y - fy), name, output))
    if not gated:
        raise SystemExit(f"bad_spares: no clock gate on {planned}")
    _, gate_name, output = min(gated)
    source = Source(arguments.final)
    source.disconnect(flop["name"], "CLK")
    source.connect("NETS", output, flop["name"], "CLK")
    write_case(arguments.out, "gated", f"{flop['name']}/CLK is behind clock gate {gate_name}", good, **{"final.def": source.text})

    # A final layout cut short
    source = Source(arguments.final)
    source.cut(0.6)
    write_case(arguments.out, "cut", "the file is cut short", good, **{"final.def": source.text})


if __name__ == "__main__":
    main()
