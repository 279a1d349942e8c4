#!/usr/bin/env python3
"""Spare cells of a level: their distance from every register, and their state in the final layout."""

import argparse
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

PLATFORM = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
]

# Each level's design and the group types that it holds
LEVELS = {"slice": ("fre_slice", ["slice"]), "top": ("fre_top", ["top_a", "top_b", "ahb"])}

REGISTER = re.compile(r"(SDFH|DFFHQN|DFFASRHQN)")
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SPARE = re.compile(r"spare_([A-Za-z0-9]+)_(\w+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
STATUS = ("PLACED", "FIXED", "COVER")
SCAN_ENABLE = "scan_en"
NOT_GATES = ("flop", "reset", "tie")
REPORT_LIMIT = 20


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# Cell library

class Library:
    def __init__(self, paths):
        self.sizes = {}
        self.directions = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        master = pin = None
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                self.directions[master] = {}
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                self.sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                self.directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None

    def is_output(self, master, pin):
        return self.directions.get(master, {}).get(pin) == "OUTPUT"

    def outputs(self, master):
        return sorted(pin for pin, direction in self.directions.get(master, {}).items() if direction == "OUTPUT")


def kit_library(extra):
    paths = [os.path.join(PLATFORM, path) for path in KIT_LEFS] + list(extra)
    library = Library(paths)
    if not library.sizes:
        raise Unreadable("no cell in " + " ".join(paths))
    return library


# Layout

class Layout:
    """What the checks read of a DEF: cells, ports, nets, supply connections and regions."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.design = None
        self.units = None
        self.components = {}
        self.spares = set()
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.supply_nets = set()
        self.supply_pins = {}
        self.supply_wildcards = {}
        self.regions = {}
        self.driver_cache = {}
        self.parse()

    def parse(self):
        try:
            handle = open(self.path)
        except OSError as error:
            raise Unreadable(f"cannot read {self.path}: {error.strerror}")
        readers = {"COMPONENTS": self.component, "PINS": self.pin, "NETS": self.net,
                   "SPECIALNETS": self.special_net, "REGIONS": self.region}
        counts = {}
        section = None
        statement = []
        start = 0
        wiring = False
        ended = False
        with handle:
            for number, line in enumerate(handle, 1):
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] in readers and len(words) == 3:
                        section = words[0]
                        counts[section] = [int(words[1]), 0]
                    elif words[0] == "DESIGN" and self.design is None:
                        self.design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[:2] == ["END", "DESIGN"]:
                        ended = True
                    continue

                # Wires of a net: nothing more to read up to its semicolon
                if wiring:
                    if line.rstrip().endswith(";"):
                        wiring = False
                    continue

                if line.startswith("END "):
                    if line.split()[1] != section or statement:
                        raise Unreadable(f"{self.path}:{number}: {section} ends inside a statement")
                    section = None
                    continue
                if not statement:
                    if not line.lstrip().startswith("- "):
                        if line.strip():
                            raise Unreadable(f"{self.path}:{number}: no statement starts here in {section}")
                        continue
                    start = number
                    counts[section][1] += 1
                statement.append(line)

                # A net's connections end at its first option; its wires are skipped
                if section in ("NETS", "SPECIALNETS") and "+" in line:
                    readers[section]("".join(statement), start)
                    statement = []
                    wiring = not line.rstrip().endswith(";")
                elif line.rstrip().endswith(";"):
                    readers[section]("".join(statement), start)
                    statement = []

        if not ended:
            raise Unreadable(f"{self.path}: no END DESIGN, so the file is cut short")
        if self.units is None or self.design is None:
            raise Unreadable(f"{self.path}: no DESIGN or UNITS line")
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in counts:
                raise Unreadable(f"{self.path}: no {name} section")
        for name, (declared, found) in counts.items():
            if declared != found:
                raise Unreadable(f"{self.path}: {name} declares {declared} statements and holds {found}")
        for instance, pin in self.pin_net:
            if instance != "PIN" and instance not in self.components:
                raise Unreadable(f"{self.path}: a net connects {instance}/{pin}, which is no component")

    def component(self, text, number):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{self.path}:{number}: unreadable component")
        name, master = words[1], words[2]
        if name.startswith("spare_"):
            self.spares.add(name)
        elif master.startswith(PHYSICAL):
            return
        place = None
        for index, word in enumerate(words):
            if word in STATUS:
                try:
                    place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                except (IndexError, ValueError):
                    raise Unreadable(f"{self.path}:{number}: unreadable place of {name}")
                break
        self.components[name] = (master, place)

    def pin(self, text, number):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        if not match:
            raise Unreadable(f"{self.path}:{number}: unreadable pin")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        self.ports[match.group(1)] = direction.group(1) if direction else None
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
            self.supply_nets.add(match.group(2))

    def net(self, text, number):
        head, _, options = text.partition("+")
        words = head.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{self.path}:{number}: unreadable net")
        name = words[1]
        connections = CONNECTION.findall(words[2]) if len(words) > 2 else []
        self.nets[name] = connections
        for connection in connections:
            self.pin_net[connection] = name
        if re.match(r"\s*USE\s+(POWER|GROUND)", options):
            self.supply_nets.add(name)

    def special_net(self, text, number):
        words = text.partition("+")[0].split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{self.path}:{number}: unreadable special net")
        name = words[1]
        self.supply_nets.add(name)
        for instance, pin in CONNECTION.findall(words[2]) if len(words) > 2 else []:
            if instance == "*":
                self.supply_wildcards[pin] = name
            elif instance != "PIN":
                self.supply_pins[(instance, pin)] = name

    def region(self, text, number):
        words = text.split(None, 2)
        points = POINT.findall(text.partition("+")[0])
        if len(words) < 3 or not points or len(points) % 2:
            raise Unreadable(f"{self.path}:{number}: unreadable region")
        values = [(int(x) / self.units, int(y) / self.units) for x, y in points]
        self.regions[words[1]] = [values[index] + values[index + 1] for index in range(0, len(values), 2)]

    # Queries

    def master(self, instance):
        entry = self.components.get(instance)
        return entry[0] if entry else None

    def centre(self, instance):
        master, place = self.components[instance]
        if place is None:
            return None
        width, height = self.library.sizes.get(master, (0.0, 0.0))
        if place[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (place[1] / self.units + width / 2, place[2] / self.units + height / 2)

    def box(self, instance):
        master, place = self.components[instance]
        width, height = self.library.sizes.get(master, (0.0, 0.0))
        if place[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = place[1] / self.units, place[2] / self.units
        return (x, y, x + width, y + height)

    def drivers(self, net):
        if net in self.driver_cache:
            return self.driver_cache[net]
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.ports.get(pin) in ("INPUT", "INOUT"):
                    found.append((instance, pin))
            elif self.library.is_output(self.master(instance), pin):
                found.append((instance, pin))
        self.driver_cache[net] = found
        return found

    def loads(self, net):
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.ports.get(pin) in ("OUTPUT", "INOUT"):
                    found.append((instance, pin))
            elif not self.library.is_output(self.master(instance), pin):
                found.append((instance, pin))
        return found

    def trace_back(self, instance, pin):
        """The first source behind a pin that is not a buffer, inverter or clock gate, and the cells passed."""
        passed = []
        seen = set()
        while True:
            net = self.pin_net.get((instance, pin))
            if net is None:
                return None, passed, f"{instance}/{pin} is unconnected"
            if net in seen:
                return None, passed, f"net {net} is on a loop"
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, passed, f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            master = self.master(instance) or ""
            if CLOCK_GATE.match(master):
                passed.append(("clock gate", instance))
                pin = "CLK"
            elif BUFFER.match(master):
                passed.append(("buffer", instance))
                pin = "A"
            elif INVERTER.match(master):
                passed.append(("inverter", instance))
                pin = "A"
            else:
                return (instance, pin), passed, None

    def port_behind(self, instance, pin):
        """The port that a pin traces back to, or None and the reason."""
        source, passed, problem = self.trace_back(instance, pin)
        if source is None:
            return None, passed, problem
        if source[0] != "PIN":
            return None, passed, f"it traces back to {source[0]}/{source[1]} ({self.master(source[0])})"
        return source[1], passed, None


# Cell table and spare list

class Role:
    def __init__(self, words, types, number, path):
        if len(words) < len(types) + 5:
            raise Unreadable(f"{path}:{number}: too few columns")
        self.name, self.kind = words[0], words[1]
        try:
            self.counts = dict(zip(types, (int(word) for word in words[2:2 + len(types)])))
        except ValueError:
            raise Unreadable(f"{path}:{number}: a group count is not a number")
        self.master = words[2 + len(types)]
        self.clock = words[3 + len(types)]
        held = words[4 + len(types):]
        if len(held) != 2:
            raise Unreadable(f"{path}:{number}: want the pins held low and the pins held high, '-' for none")
        self.held = [] if held[0] == "-" else held[0].split(",")
        self.high = [] if held[1] == "-" else held[1].split(",")

    def planned_master(self, flavour):
        return self.master.replace("{vt}", flavour)


def read_table(path):
    types = None
    roles = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            if types is None and words[1:3] == ["role", "kind"] and "master" in words:
                types = words[3:words.index("master")]
            continue
        if types is None:
            raise Unreadable(f"{path}:{number}: a row comes before the header '# role kind TYPES.. master ..'")
        role = Role(words, types, number, path)
        if role.name in roles:
            raise Unreadable(f"{path}:{number}: role {role.name} is listed twice")
        roles[role.name] = role
    if not roles:
        raise Unreadable(f"{path}: no role")
    return types, roles


def read_plan(path):
    groups = {}
    cells = {}
    group = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "group" and len(words) == 7:
                name = words[1]
                if name in groups:
                    raise ValueError(f"group {name} is listed twice")
                group = {"name": name, "type": words[2], "flavour": words[3], "place": (float(words[4]), float(words[5])),
                         "region": None if words[6] == "-" else words[6], "cells": []}
                groups[name] = group
            elif words[0] == "cell" and len(words) == 6 and group is not None:
                name = words[1]
                if name in cells:
                    raise ValueError(f"cell {name} is listed twice")
                cell = {"name": name, "role": words[2], "master": words[3], "place": (float(words[4]), float(words[5])), "group": group}
                group["cells"].append(cell)
                cells[name] = cell
            else:
                raise ValueError("not a group or cell line")
        except ValueError as error:
            raise Unreadable(f"{path}:{number}: {error}")
    if not cells:
        raise Unreadable(f"{path}: no spare cell")
    return groups, cells


def read_used(path):
    """An ECO's cell list: for each cell that it changes, its group ('-' for a cell of the base
    netlist) and the net of each listed pin."""
    used = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 4:
            raise Unreadable(f"{path}:{number}: expected instance, group, term and pins")
        pins = {}
        for word in words[3:]:
            pin, equals, net = word.partition("=")
            if not equals or not pin or not net:
                raise Unreadable(f"{path}:{number}: '{word}' is not PIN=NET")
            pins[pin] = net
        used[words[0]] = {"group": words[1], "pins": pins, "line": number}
    return used


def spare_role(name, roles):
    """The group and role of a spare instance, from its name."""
    match = SPARE.match(name)
    if not match:
        return None, None
    group, rest = match.groups()
    if rest in roles:
        return group, roles[rest]
    stem = re.sub(r"_?\d+$", "", rest)
    return group, roles.get(stem)


# Distance

def distance(arguments):
    design, types = LEVELS[arguments.level]
    _, roles = read_table(arguments.cells)
    library = kit_library(arguments.lef)
    layout = Layout(arguments.placed, library)
    if layout.design != design:
        raise Unreadable(f"{arguments.placed} holds {layout.design}, not {design}")

    # Spares by kind, flops also by clock
    wanted = sorted({role.kind for role in roles.values() if role.kind not in NOT_GATES and any(role.counts.get(type_) for type_ in types)})
    targets = defaultdict(list)
    unclocked = []
    for name in sorted(layout.spares):
        _, role = spare_role(name, roles)
        if role is None:
            raise Unreadable(f"spare {name} has no role of the cell table in its name")
        if name not in layout.components or layout.components[name][1] is None:
            raise Unreadable(f"spare {name} is not placed")
        if role.kind == "flop":
            clock, _, problem = layout.port_behind(name, "CLK")
            if clock is None:
                unclocked.append(f"spare {name}: {problem}")
                continue
            targets["flop on " + clock].append((name, layout.centre(name)))
        elif role.kind not in NOT_GATES:
            targets[role.kind].append((name, layout.centre(name)))
    if not layout.spares:
        raise Unreadable(f"{arguments.placed} holds no spare cell")
    for kind in wanted:
        if not targets[kind]:
            raise Unreadable(f"{arguments.placed} holds no spare {kind}")

    # Registers by clock
    registers = []
    for name, (master, place) in layout.components.items():
        if name in layout.spares or not REGISTER.match(master):
            continue
        clock, _, problem = layout.port_behind(name, "CLK")
        if clock is None:
            unclocked.append(f"register {name}: {problem}")
        elif place is None:
            unclocked.append(f"register {name} is not placed")
        else:
            registers.append((name, clock, layout.centre(name)))
    if unclocked:
        for line in unclocked[:REPORT_LIMIT]:
            print("UNTRACED: " + line)
        raise Unreadable(f"{len(unclocked)} registers or spare flops whose clock cannot be traced to a port")
    if not registers:
        raise Unreadable(f"{arguments.placed} holds no register")

    # Nearest spare of each kind
    results = defaultdict(list)
    for name, clock, (x, y) in registers:
        for kind in ["flop on " + clock] + wanted:
            if not targets[kind]:
                raise Unreadable(f"register {name} is on {clock}, which has no spare flop")
            spare, where = min(targets[kind], key=lambda entry: math.hypot(entry[1][0] - x, entry[1][1] - y))
            results[kind].append((math.hypot(where[0] - x, where[1] - y), name, (x, y), spare))

    print(f"spare distance {design}: {len(registers)} registers, {len(layout.spares)} spare cells, bound {arguments.max:g} um")
    print("%-16s %9s %8s %8s %5s" % ("kind", "registers", "worst", "mean", "over"))
    failed = []
    for kind in sorted(results):
        entries = results[kind]
        worst = max(entries)
        over = [entry for entry in entries if entry[0] > arguments.max]
        print("%-16s %9d %8.1f %8.1f %5d" % (kind, len(entries), worst[0], sum(entry[0] for entry in entries) / len(entries), len(over)))
        failed += [(kind, entry) for entry in over]
    for kind in sorted(results):
        length, name, (x, y), spare = max(results[kind])
        print(f"worst {kind}: {name} at ({x:.2f}, {y:.2f}) um, {length:.1f} um from {spare}")
    for kind, (length, name, (x, y), spare) in sorted(failed, key=lambda item: -item[1][0])[:REPORT_LIMIT]:
        print(f"FAIL: {name} at ({x:.2f}, {y:.2f}) um is {length:.1f} um from the nearest spare {kind} ({spare}), over {arguments.max:g} um")
    if failed:
        print(f"spare distance failed: {len(failed)} register distances over {arguments.max:g} um")
        return 1
    print("spare distance passed")
    return 0


# Final check

def polarity_kept(passed):
    """Buffers and an even number of inverters, which repair puts into a scan enable or scan hop."""
    kinds = [kind for kind, _ in passed]
    return "clock gate" not in kinds and kinds.count("inverter") % 2 == 0


def describe(passed):
    counts = Counter(kind for kind, _ in passed)
    return ", ".join(f"{count} {kind}s" if count > 1 else f"{count} {kind}" for kind, count in sorted(counts.items())) or "no cell"


class Audit:
    def __init__(self, level, table, plan, placed, final, tolerance, used=None):
        self.level = level
        self.used = used or {}
        self.types, self.roles = table
        self.groups, self.cells = plan
        self.placed = placed
        self.final = final
        self.tolerance = tolerance
        self.misses = []

    def miss(self, message):
        self.misses.append(message)

    def run(self):
        for group in self.groups.values():
            self.group(group)
        for cell in self.cells.values():
            self.place(cell)
        for cell in self.cells.values():
            if cell["name"] in self.final.components and cell["role"] in self.roles:
                self.connections(cell)
        for layout, stage in ((self.placed, "placed"), (self.final, "final")):
            for name in sorted(layout.spares - set(self.cells)):
                self.miss(f"{name} is in the {stage} DEF and not in the spare list")
        for name, change in sorted(self.used.items()):
            if change["group"] == "-":
                self.base_cell(name, change)
            elif name not in self.cells:
                self.miss(f"{name} is used by the ECO and not in the spare list")
            elif self.cells[name]["group"]["name"] != change["group"]:
                self.miss(f"{name} is used from group {change['group']}, the spare list puts it in {self.cells[name]['group']['name']}")

    def base_cell(self, name, change):
        if name not in self.final.components:
            self.miss(f"{name}, a cell of the base netlist that the ECO reconnects, is missing from the final DEF")
            return
        for pin, net in change["pins"].items():
            found = self.final.pin_net.get((name, pin))
            if found != net:
                self.miss(f"{name}/{pin} is on net {found}, the ECO's cell list gives {net}")

    def used_pins(self, name, role, change):
        """A spare that the ECO takes: every listed pin on its net, every listed output driving a load."""
        final = self.final
        master = final.master(name)
        if role.kind in ("reset", "tie"):
            self.miss(f"{name} ({role.kind}) is used by the ECO; only gates and scan flops may be")
        for pin, net in change["pins"].items():
            found = final.pin_net.get((name, pin))
            if found != net:
                self.miss(f"{name}/{pin} is on net {found}, the ECO's cell list gives {net}")
            elif pin in final.library.outputs(master) and not final.loads(net):
                self.miss(f"{name}/{pin} drives net {net}, which has no load")
        return set(change["pins"])

    def group(self, group):
        name, type_ = group["name"], group["type"]
        if type_ not in LEVELS[self.level][1] or type_ not in self.types:
            self.miss(f"group {name} has type {type_}, which the {self.level} and the cell table do not both hold")
            return
        counts = Counter(cell["role"] for cell in group["cells"])
        for role in self.roles.values():
            if counts[role.name] != role.counts[type_]:
                self.miss(f"group {name} ({type_}) has {counts[role.name]} {role.name}, its type lists {role.counts[type_]}")
        for role in sorted(set(counts) - set(self.roles)):
            self.miss(f"group {name} has role {role}, which the cell table lacks")
        if group["region"] and group["region"] not in self.final.regions:
            self.miss(f"group {name} is planned in region {group['region']}, which the final DEF lacks")

    def place(self, cell):
        name, group = cell["name"], cell["group"]
        role = self.roles.get(cell["role"])
        if role is None:
            return
        if not re.fullmatch(re.escape(f"spare_{group['name']}_{role.name}") + r"(_?\d+)?", name):
            self.miss(f"{name} is not named spare_{group['name']}_{role.name}")
        planned = role.planned_master(group["flavour"])
        if cell["master"] != planned:
            self.miss(f"{name} is listed as {cell['master']}, the cell table gives {planned}")
        if planned not in self.final.library.sizes:
            self.miss(f"{name}: master {planned} is not in the cell library")
        places = {}
        for layout, stage in ((self.placed, "placed"), (self.final, "final")):
            if name not in layout.components:
                self.miss(f"{name} is missing from the {stage} DEF")
                continue
            master, place = layout.components[name]
            if master != planned:
                self.miss(f"{name} is {master} in the {stage} DEF, planned {planned}")
            if place is None:
                self.miss(f"{name} is not placed in the {stage} DEF")
                continue
            places[stage] = place
        if len(places) < 2:
            return

        status, x, y, orient = places["final"]
        if places["placed"][1:] != places["final"][1:]:
            _, before_x, before_y, before_orient = places["placed"]
            units = self.final.units
            self.miss(f"{name} moved between placed and final: ({before_x / units:.3f}, {before_y / units:.3f}) {before_orient}"
                      f" to ({x / units:.3f}, {y / units:.3f}) {orient}")
        if status != "FIXED":
            self.miss(f"{name} is {status} in the final DEF, not FIXED")
        shift = abs(x / self.final.units - cell["place"][0]) + abs(y / self.final.units - cell["place"][1])
        if shift > self.tolerance:
            self.miss(f"{name} is {shift:.2f} um from its place in the spare list, over {self.tolerance:g} um")
        region = group["region"]
        if region in self.final.regions:
            left, bottom, right, top = self.final.box(name)
            if not any(left >= box[0] and bottom >= box[1] and right <= box[2] and top <= box[3] for box in self.final.regions[region]):
                self.miss(f"{name} is outside region {region}")

    def tie(self, group, prefix):
        for cell in group["cells"]:
            role = self.roles.get(cell["role"])
            if role and role.kind == "tie" and role.master.startswith(prefix):
                return cell["name"]
        return None

    def held(self, name, pin, tie, label):
        final = self.final
        supply = final.supply_pins.get((name, pin)) or final.supply_wildcards.get(pin)
        net = final.pin_net.get((name, pin))
        if supply or net in final.supply_nets:
            self.miss(f"{name}/{pin} is on supply net {supply or net}, not on its group's {label}")
            return
        if net is None:
            self.miss(f"{name}/{pin} is unconnected, not held by its group's {label}")
            return
        if tie is None:
            self.miss(f"{name}/{pin}: its group has no {label}")
            return
        drivers = final.drivers(net)
        outputs = final.library.outputs(final.master(tie) or "")
        if [(tie, output) for output in outputs] != drivers:
            named = ", ".join("/".join(driver) for driver in drivers) or "nothing"
            self.miss(f"{name}/{pin} is on net {net}, driven by {named}, not by its group's {label} {tie}")

    def connections(self, cell):
        final = self.final
        name, group = cell["name"], cell["group"]
        role = self.roles[cell["role"]]
        master = final.master(name)
        listed = self.used_pins(name, role, self.used[name]) if name in self.used else set()
        low = self.tie(group, "TIELO")
        for pin in role.held:
            if pin not in listed:
                self.held(name, pin, low, "low tie")

        # Gate outputs open
        if role.kind not in NOT_GATES or role.kind == "reset":
            for pin in final.library.outputs(master):
                if pin in listed:
                    continue
                net = final.pin_net.get((name, pin))
                if net is not None and len(final.nets[net]) > 1:
                    self.miss(f"{name}/{pin} is connected to net {net} and must stay open")

        high = self.tie(group, "TIEHI")
        for pin in role.high:
            if pin not in listed:
                self.held(name, pin, high, "high tie")

        if role.kind in ("flop", "reset"):
            clock, passed, problem = final.port_behind(name, "CLK")
            gates = [instance for kind, instance in passed if kind == "clock gate"]
            if clock is None:
                self.miss(f"{name}/CLK cannot be traced to a clock port: {problem}")
            elif clock != role.clock:
                self.miss(f"{name}/CLK is on clock {clock}, planned {role.clock}")
            if gates:
                self.miss(f"{name}/CLK is behind clock gate {gates[0]}")

        if role.kind == "flop":
            port, passed, problem = final.port_behind(name, "SE")
            if port != SCAN_ENABLE:
                self.miss(f"{name}/SE is not on the scan enable: {problem or 'it traces back to port ' + port}")
            elif not polarity_kept(passed):
                self.miss(f"{name}/SE reaches {SCAN_ENABLE} through {describe(passed)}, not through buffers and inverter pairs alone")
            self.chain(name)

    def chain(self, name):
        final = self.final

        # Scan input: a flop's QN or a scan input port, through hold buffers
        source, passed, problem = final.trace_back(name, "SI")
        if source is None:
            self.miss(f"{name}/SI is not in a scan chain: {problem}")
        elif source[0] == "PIN":
            if not source[1].startswith("scan_in"):
                self.miss(f"{name}/SI is on port {source[1]}, not on a scan chain")
        elif source[1] != "QN" or not SCAN_FLOP.match(final.master(source[0]) or ""):
            self.miss(f"{name}/SI is driven by {source[0]}/{source[1]}, not by a scan flop or scan input port")
        if not polarity_kept(passed):
            self.miss(f"{name}/SI is reached through {describe(passed)}, not through buffers and inverter pairs alone")

        # Scan output: another flop's SI or a scan output port, through hold buffers
        nets = [final.pin_net.get((name, "QN"))]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in final.loads(net):
                if instance == "PIN" and pin.startswith("scan_out"):
                    return
                master = final.master(instance) or ""
                if pin == "SI" and SCAN_FLOP.match(master):
                    return
                if BUFFER.match(master) or INVERTER.match(master):
                    nets += [final.pin_net.get((instance, output)) for output in final.library.outputs(master)]
        self.miss(f"{name}/QN drives no scan input and no scan output port")

    def summary(self, design):
        by_type = Counter(group["type"] for group in self.groups.values())
        by_kind = Counter(self.roles[cell["role"]].kind for cell in self.cells.values() if cell["role"] in self.roles)
        by_flavour = Counter(group["flavour"] for group in self.groups.values())
        print(f"spare final {design}: {len(self.groups)} groups ({', '.join(f'{type_} {count}' for type_, count in sorted(by_type.items()))}),"
              f" {len(self.cells)} cells")
        if self.used:
            spares = [name for name, change in self.used.items() if change["group"] != "-"]
            print(f"used by the ECO: {len(spares)} spares in groups {', '.join(sorted({self.used[name]['group'] for name in spares}))},"
                  f" {len(self.used) - len(spares)} cells of the base netlist reconnected")
        print("cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))
        print("groups by flavour: " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(by_flavour.items())))


def final(arguments):
    design, _ = LEVELS[arguments.level]
    table = read_table(arguments.cells)
    plan = read_plan(arguments.spares)
    library = kit_library(arguments.lef)
    placed = Layout(arguments.placed, library)
    final_layout = Layout(arguments.final, library)
    for layout in (placed, final_layout):
        if layout.design != design:
            raise Unreadable(f"{layout.path} holds {layout.design}, not {design}")

    used = read_used(arguments.used) if arguments.used else None
    audit = Audit(arguments.level, table, plan, placed, final_layout, arguments.plan_tolerance, used)
    audit.run()
    audit.summary(design)
    for message in audit.misses[:REPORT_LIMIT * 5]:
        print("FAIL: " + message)
    if len(audit.misses) > REPORT_LIMIT * 5:
        print(f"FAIL: {len(audit.misses) - REPORT_LIMIT * 5} more misses not listed")
    if audit.misses:
        print(f"spare final check failed: {len(audit.misses)} misses")
        return 1
    print("spare final check passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    near = commands.add_parser("distance", help="distance from every register to the nearest spare of each kind")
    near.add_argument("level", choices=sorted(LEVELS))
    near.add_argument("placed")
    near.add_argument("--max", type=float, required=True, help="bound in um, straight-line distance between cell centres")
    last = commands.add_parser("final", help="every planned spare in place, fixed, tied and clocked")
    last.add_argument("level", choices=sorted(LEVELS))
    last.add_argument("spares")
    last.add_argument("placed")
    last.add_argument("final")
    last.add_argument("--plan-tolerance", type=float, default=5.0,
                      help="largest shift in um from a cell's place in the spare list to its placed origin")
    last.add_argument("--used", help="an ECO's cell list: these spares are checked as used, the rest as spares")
    for command in (near, last):
        command.add_argument("--cells", default="flow/common/spare_cells.txt")
        command.add_argument("--lef", action="append", default=[], help="more LEF files")
    arguments = parser.parse_args()

    start = time.time()
    try:
        status = distance(arguments) if arguments.command == "distance" else final(arguments)
    except Unreadable as error:
        print(f"check_spares: FAIL: {error}")
        status = 2
    print(f"check_spares: {time.time() - start:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
