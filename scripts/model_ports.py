#!/usr/bin/env python3
"""Hold the slack at every port of a level through its timing model against flat timing: the model may read worse, never better."""
import argparse
import csv
import fnmatch
import math
import sys

# Port groups, first match wins. Clock ports are left out: their slack is the worst of every path
# of their clock, internal ones included, which a model does not hold. Their loads still count,
# since every other port's paths start or end on them.
GROUPS = [
    ("clock", ["clk", "hclk"], False),
    ("descriptor inputs", ["p?_desc_valid", "p?_desc_data[*]"], True),
    ("descriptor ready", ["p?_desc_ready"], True),
    ("decisions", ["p?_dec_*"], True),
    ("AHB-Lite inputs", ["hsel", "haddr[*]", "htrans[*]", "hwrite", "hsize[*]", "hwdata[*]", "hready"], True),
    ("AHB-Lite outputs", ["hrdata[*]", "hreadyout", "hresp"], True),
    ("scan data in", ["scan_in[*]"], True),
    ("scan data out", ["scan_out[*]"], True),
    ("resets", ["rst_n", "hresetn"], True),
    ("test pins", ["scan_en", "test_mode"], True),
]

parser = argparse.ArgumentParser()
parser.add_argument("--tolerance", type=float, required=True, help="ps by which the model may read better than flat timing")
parser.add_argument("--margins", required=True, help="CSV of the ports whose model the chip times with a margin")
parser.add_argument("--report", required=True, help="table written here as well")
parser.add_argument("pairs", nargs="+", metavar="MODE:CORNER:MODEL:FLAT")
args = parser.parse_args()

problems = []
notes = []


def matches(port, pattern):
    return fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]"))


def read_margins(path):
    rows = []
    try:
        with open(path, newline="") as file:
            lines = [line for line in file if line.strip() and not line.startswith("#")]
    except OSError as error:
        sys.exit(f"model_ports: FAIL: {error}")
    for number, row in enumerate(csv.DictReader(lines), 2):
        try:
            margin = float(row["margin_ps"])
            if row["check"] not in ("setup", "hold") or margin <= 0 or not row["port"] or not row["reason"]:
                raise ValueError
        except (KeyError, TypeError, ValueError):
            problems.append(f"{path}: unparsed margin row {number}")
            continue
        rows.append({"port": row["port"], "mode": row["mode"], "corner": row["corner"], "check": row["check"],
                     "margin": margin, "used": 0, "needed": 0})
    return rows


def read(path):
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"model_ports: FAIL: {error}")
    if not any(line.startswith("side ") for line in lines):
        problems.append(f"{path}: no head line")
    if not lines or lines[-1] != "end":
        problems.append(f"{path}: cut short (no end line)")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["side"]:
            if len(words) != 10 or words[8] != "unannotated" or words[9] != "0":
                problems.append(f"{path}:{number}: loaded nets without parasitics, or an unparsed head line")
            continue
        if not words or words[0] == "end":
            continue
        if words[0] != "PORT" or len(words) != 5:
            problems.append(f"{path}:{number}: unparsed line")
            continue
        try:
            setup, hold = (math.inf if value == "INF" else float(value) for value in words[3:5])
        except ValueError:
            problems.append(f"{path}:{number}: unparsed slack")
            continue
        ports[words[1]] = (words[2], setup, hold)
    if not ports:
        problems.append(f"{path}: no ports")
    return ports


def group_of(port):
    for name, patterns, judged in GROUPS:
        if any(matches(port, pattern) for pattern in patterns):
            return name, judged
    return None, None


def allowance(port, mode, corner, check):
    """The listed margin for one port and check, and its rows."""
    rows = [row for row in margins if row["check"] == check and matches(port, row["port"])
            and mode in row["mode"].split() and corner in row["corner"].split()]
    for row in rows:
        row["used"] += 1
    return max((row["margin"] for row in rows), default=0.0), rows


margins = read_margins(args.margins)
rows = []
compared = set()
for pair in args.pairs:
    mode, corner, model_path, flat_path = pair.split(":")
    compared.add((mode, corner))
    model, flat = read(model_path), read(flat_path)
    for port in sorted(set(model) ^ set(flat)):
        problems.append(f"{mode} {corner}: port {port} is timed on one side only")
    groups = {}
    for port in sorted(set(model) & set(flat)):
        name, judged = group_of(port)
        if name is None:
            problems.append(f"{mode} {corner}: port {port} is in no group")
            continue
        entry = groups.setdefault(name, {"judged": judged, "ports": 0, "constant": 0, "verdict": "pass"})
        entry["ports"] += 1
        if math.isinf(model[port][1]) and math.isinf(model[port][2]) and math.isinf(flat[port][1]) and math.isinf(flat[port][2]):
            entry["constant"] += 1
        for index, check in ((1, "setup"), (2, "hold")):
            ours, theirs = model[port][index], flat[port][index]
            if math.isinf(ours) and math.isinf(theirs):
                continue
            if math.isinf(ours) != math.isinf(theirs):
                problems.append(f"{mode} {corner}: {check} at {port} is unconstrained on one side only")
                continue
            difference = ours - theirs
            if difference > entry.get(check + "_optimism", (-math.inf, ""))[0]:
                entry[check + "_optimism"] = (difference, port)
            if difference < entry.get(check + "_pessimism", (math.inf, ""))[0]:
                entry[check + "_pessimism"] = (difference, port)
            if difference < -args.tolerance:
                entry.setdefault("pessimistic", set()).add(port)
            if not judged:
                continue
            margin, listed = allowance(port, mode, corner, check)
            if difference > args.tolerance:
                for row in listed:
                    row["needed"] += 1
                if difference > args.tolerance + margin:
                    beyond = f", beyond its listed margin of {margin:g} ps" if listed else ""
                    problems.append(f"{mode} {corner}: {port} {check}: the model reads {difference:+.1f} ps better than flat timing{beyond}")
                    entry["verdict"] = "FAIL"
                elif entry["verdict"] == "pass":
                    entry["verdict"] = "margin"
    for name, _, _ in GROUPS:
        if name in groups:
            rows.append((mode, corner, name, groups[name]))
        else:
            problems.append(f"{mode} {corner}: no port of group {name}")

for row in margins:
    if not any((mode, corner) in compared for mode in row["mode"].split() for corner in row["corner"].split()):
        continue
    if not row["used"]:
        problems.append(f"margin {row['port']} {row['mode']} {row['corner']} {row['check']}: matches no compared port")
    elif not row["needed"]:
        notes.append(f"margin {row['port']} {row['mode']} {row['corner']} {row['check']} ({row['margin']:g} ps): "
                     f"not needed, the model is within the tolerance there")


def figure(entry, check):
    best, worst = entry.get(check + "_optimism"), entry.get(check + "_pessimism")
    if best is None:
        return f"{'-':>15}  {'-':18} {'-':18}"
    return f"{best[0]:+7.1f} {worst[0]:+7.1f}  {best[1]:18} {worst[1]:18}"


lines = [f"Model against flat timing at the ports, tolerance {args.tolerance:g} ps of optimism, margins from {args.margins}",
         "Port delays count from each clock at its port on both sides, so the slacks are not sign-off's; their difference is judged",
         "Difference = model slack - flat slack: positive is optimistic, negative pessimistic. Each check gives the",
         "group's highest and lowest difference and their ports; pessimistic counts the ports below -tolerance",
         "Verdict: pass, margin (optimistic within a listed margin), FAIL, or left out", "",
         f"{'mode':9} {'corner':6} {'group':18} {'ports':>5} {'constant':>8} {'pessimistic':>11} "
         f"{'setup high/low':>15}  {'at':37} {'hold high/low':>15}  {'at':37} verdict"]
for mode, corner, name, entry in rows:
    verdict = entry["verdict"] if entry["judged"] else "left out"
    lines.append(f"{mode:9} {corner:6} {name:18} {entry['ports']:5} {entry['constant']:8} {len(entry.get('pessimistic', ())):11} "
                 f"{figure(entry, 'setup')} {figure(entry, 'hold')} {verdict}")
lines.append("")
lines += [f"NOTE: {note}" for note in notes]
lines += [f"FAIL: {problem}" for problem in problems]
lines.append("MODEL PORTS " + ("FAIL" if problems else "PASS"))
text = "\n".join(lines) + "\n"
with open(args.report, "w") as file:
    file.write(text)
print(text, end="")
sys.exit(1 if problems else 0)
