#!/usr/bin/env python3
"""Compare the slack at every port of a level through its timing model with flat timing, and judge the difference."""
import argparse
import fnmatch
import math
import sys

# Port groups, first match wins. Clock ports are left out: their slack is the worst of every path
# of their clock, internal ones included, which a model does not hold. The bounded ports have
# set_max_delay -ignore_clock_latency, which a model cannot keep apart from its clock latency.
GROUPS = [
    ("clock", ["clk", "hclk"], "left out"),
    ("descriptor inputs", ["p?_desc_valid", "p?_desc_data[*]"], "judged"),
    ("descriptor ready", ["p?_desc_ready"], "judged"),
    ("decisions", ["p?_dec_*"], "judged"),
    ("AHB-Lite inputs", ["hsel", "haddr[*]", "htrans[*]", "hwrite", "hsize[*]", "hwdata[*]", "hready"], "judged"),
    ("AHB-Lite outputs", ["hrdata[*]", "hreadyout", "hresp"], "judged"),
    ("scan data in", ["scan_in[*]"], "judged"),
    ("scan data out", ["scan_out[*]"], "judged"),
    ("resets", ["rst_n", "hresetn"], "bounded"),
    ("test pins", ["scan_en", "test_mode"], "bounded"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--tolerance", type=float, required=True, help="ps, either way, on setup and hold")
parser.add_argument("--report", required=True, help="table written here as well")
parser.add_argument("pairs", nargs="+", metavar="CORNER:MODEL:FLAT")
args = parser.parse_args()

problems = []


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
            if len(words) != 8 or words[6] != "unannotated" or words[7] != "0":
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
    for name, patterns, verdict in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns):
            return name, verdict
    return None, None


rows = []
for pair in args.pairs:
    corner, model_path, flat_path = pair.split(":")
    model, flat = read(model_path), read(flat_path)
    for port in sorted(set(model) ^ set(flat)):
        problems.append(f"{corner}: port {port} is timed on one side only")
    groups = {}
    for port in sorted(set(model) & set(flat)):
        name, verdict = group_of(port)
        if name is None:
            problems.append(f"{corner}: port {port} is in no group")
            continue
        entry = groups.setdefault(name, {"verdict": verdict, "ports": 0, "free": 0, "setup": (0.0, ""), "hold": (0.0, ""),
                                         "model_setup": math.inf, "flat_setup": math.inf, "model_hold": math.inf, "flat_hold": math.inf})
        entry["ports"] += 1
        for index, check in ((1, "setup"), (2, "hold")):
            ours, theirs = model[port][index], flat[port][index]
            entry["model_" + check] = min(entry["model_" + check], ours)
            entry["flat_" + check] = min(entry["flat_" + check], theirs)
            if math.isinf(ours) and math.isinf(theirs):
                entry["free"] += index == 1
                continue
            if math.isinf(ours) != math.isinf(theirs):
                problems.append(f"{corner}: {check} at {port} is unconstrained on one side only")
                continue
            difference = ours - theirs
            if abs(difference) > abs(entry[check][0]):
                entry[check] = (difference, port)
    for name, _, _ in GROUPS:
        if name in groups:
            rows.append((corner, name, groups[name]))
    for name, _, verdict in GROUPS:
        if name not in groups and verdict == "judged":
            problems.append(f"{corner}: no port of group {name}")


def slack(value):
    return "-" if math.isinf(value) else f"{value:.1f}"


lines = [f"Model against flat timing at the ports, functional mode (sign-off's), tolerance {args.tolerance:g} ps",
         "Port delays count from each clock at its port on both sides, so the slacks are not sign-off's; their difference is judged",
         "Difference = model slack - flat slack (positive: the model is optimistic)", "",
         f"{'corner':6} {'group':18} {'ports':>5} {'unconstr':>8} {'setup model/flat':>18} {'setup diff':>10} {'hold model/flat':>18} {'hold diff':>10}  worst port (setup, hold)  verdict"]
for corner, name, entry in rows:
    verdict = entry["verdict"]
    if verdict == "judged":
        over = [check for check in ("setup", "hold") if abs(entry[check][0]) > args.tolerance]
        verdict = "FAIL" if over else "pass"
        for check in over:
            problems.append(f"{corner}: {name}: {check} differs by {entry[check][0]:+.1f} ps at {entry[check][1]}")
    lines.append(f"{corner:6} {name:18} {entry['ports']:5} {entry['free']:8} "
                 f"{slack(entry['model_setup']) + ' / ' + slack(entry['flat_setup']):>18} {entry['setup'][0]:+10.1f} "
                 f"{slack(entry['model_hold']) + ' / ' + slack(entry['flat_hold']):>18} {entry['hold'][0]:+10.1f}  "
                 f"{entry['setup'][1] or '-'}, {entry['hold'][1] or '-'}  {verdict}")
lines.append("")
lines += [f"FAIL: {problem}" for problem in problems]
lines.append("MODEL PORTS " + ("FAIL" if problems else "PASS"))
text = "\n".join(lines) + "\n"
with open(args.report, "w") as file:
    file.write(text)
print(text, end="")
sys.exit(1 if problems else 0)
