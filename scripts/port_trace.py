#!/usr/bin/env python3
"""Set one port's worst paths from scripts/port_trace.tcl side by side, step by step."""
import argparse
import re
import sys

LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^]\s+)?(\S.*)$")
TOTAL = re.compile(r"^\s+(-?[\d.]+)\s+(data arrival time|data required time|slack \(\w+\))$")

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs=2, metavar="REPORT", help="the two sides, each written by scripts/port_trace.tcl")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"port_trace: FAIL: {message}")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def parse_path(lines):
    """Figures of one path from its text, in ps."""
    figures = {"start": "", "end": ""}
    section = "launch"
    previous = None
    cells = wires = 0.0
    for line in lines:
        if line.startswith("Startpoint:"):
            figures["start"] = line.split(":", 1)[1].strip()
        elif line.startswith("Endpoint:"):
            figures["end"] = line.split(":", 1)[1].strip()
        total = TOTAL.match(line)
        if total:
            value, label = float(total.group(1)), total.group(2)
            if label == "data arrival time":
                if "arrival" not in figures:
                    section = "capture"
                    previous = None
                figures.setdefault("arrival", value)
            elif label == "data required time":
                figures.setdefault("required", value)
            else:
                figures["slack"] = value
            continue
        match = LINE.match(line)
        if not match or section == "done":
            continue
        delay, time, description = float(match.group(1)), float(match.group(2)), match.group(4).strip()
        pin = description.split(" (")[0]
        if section == "launch":
            if description == "input external delay":
                figures["launch"] = previous[1] if previous else 0.0
                figures["launch_pin"] = previous[0] if previous else "clock port"
                figures["external"] = delay
                section = "data"
                previous = None
                continue
            register = figures["start"].split(" (")[0]
            if "(input port" not in figures["start"] and instance(pin) == register and previous \
                    and instance(previous[0]) == register:
                figures["launch"] = previous[1]
                figures["launch_pin"] = previous[0]
                figures["clock_to_output"] = delay
                section = "data"
            previous = (pin, time)
        elif section == "data":
            if description.endswith("(in)"):
                figures["driver"] = delay
            elif description.endswith("(out)"):
                wires += delay
            elif previous and instance(pin) == instance(previous[0]):
                cells += delay
            else:
                wires += delay
            previous = (pin, time)
        elif section == "capture":
            if description == "clock uncertainty":
                figures["capture"] = previous[1] if previous else 0.0
                figures["capture_pin"] = previous[0] if previous else "clock port"
                figures["uncertainty"] = delay
            elif description == "clock reconvergence pessimism":
                figures["crpr"] = delay
            elif description.startswith("library"):
                figures["check"] = delay
            elif description == "output external delay":
                figures["external_out"] = delay
            elif description in ("max_delay", "min_delay"):
                figures["bound"] = delay
            else:
                previous = (pin, time)
    figures["cells"] = cells
    figures["wires"] = wires
    for key in ("arrival", "required", "slack"):
        if key not in figures:
            fail(f"a path without its {key.replace('_', ' ')}")
    return figures


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines or not lines[0].startswith("side ") or lines[-1] != "end":
        fail(f"{path}: no head line, or cut short")
    head = dict(zip(lines[0].split()[::2], lines[0].split()[1::2]))
    report = {"head": head, "parasitics": "", "references": [], "paths": {}}
    block = None
    for line in lines[1:]:
        if block is not None:
            if line == "end path":
                report["paths"].setdefault(check, parse_path(block))
                block = None
            else:
                block.append(line)
        elif line.startswith("parasitics "):
            report["parasitics"] = line.split(" ", 1)[1]
        elif line.startswith(("extracted ", "other ")):
            report["references"].append(line)
        elif line.startswith("path "):
            check = line.split()[1]
            block = []
    if not report["paths"]:
        fail(f"{path}: no path through the port")
    return report


sides = [read(path) for path in args.reports]
names = [side["head"]["side"] for side in sides]
port = sides[0]["head"]["port"]
out = [f"Port {port}, {sides[0]['head']['corner']}, constraints {sides[0]['head']['sdc']}", ""]
for side in sides:
    out.append(f"{side['head']['side']}: parasitics {side['parasitics']}")
    out += [f"{side['head']['side']}: {line}" for line in side["references"]]
out.append("")

ROWS = [
    ("start", "startpoint", "text"),
    ("end", "endpoint", "text"),
    ("launch_pin", "launch clock taken at", "text"),
    ("launch", "launch clock arrival", "ps"),
    ("external", "input external delay", "ps"),
    ("driver", "driving cell at the port", "ps"),
    ("clock_to_output", "clock to output", "ps"),
    ("cells", "cells on the data path", "ps"),
    ("wires", "wires on the data path", "ps"),
    ("arrival", "data arrival", "ps"),
    ("capture_pin", "capture clock taken at", "text"),
    ("capture", "capture clock arrival", "ps"),
    ("uncertainty", "clock uncertainty", "ps"),
    ("crpr", "clock reconvergence pessimism", "ps"),
    ("check", "library setup or hold time", "ps"),
    ("bound", "path delay bound", "ps"),
    ("external_out", "output external delay", "ps"),
    ("required", "data required", "ps"),
    ("slack", "slack", "ps"),
]
for check in ("setup", "hold"):
    if not all(check in side["paths"] for side in sides):
        continue
    paths = [side["paths"][check] for side in sides]
    out.append(f"{check}: {names[0]:>12} {names[1]:>12} {'difference':>11}")
    for key, label, kind in ROWS:
        values = [path.get(key) for path in paths]
        if all(value is None for value in values):
            continue
        if kind == "text":
            for name, value in zip(names, values):
                out.append(f"  {label:32} {name}: {value or '-'}")
            continue
        shown = [f"{value:12.2f}" if value is not None else f"{'-':>12}" for value in values]
        difference = f"{values[1] - values[0]:+11.2f}" if None not in values else ""
        out.append(f"  {label:32} {shown[0]} {shown[1]} {difference}")
    out.append("")
text = "\n".join(out)
with open(args.output, "w") as file:
    file.write(text + "\n")
print(text)
