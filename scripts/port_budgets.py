#!/usr/bin/env python3
"""Worst slice port budget margins of the top, by slice and bus group, from one report a corner and mode."""
import argparse
import re
import sys
import textwrap

# The abstract is read as the pin table reads it, without leaving a bytecode cache in the checkout
sys.dont_write_bytecode = True
from pin_table import read_pins

# Mirrored copies first, so that each pair stands side by side
SLICES = ["u_slice0", "u_slice2", "u_slice1", "u_slice3"]
GROUP_ORDER = ["desc_*", "time_stamp", "par_*", "probe_*", "hist_*", "dec_*", "slice_id", "rst_n",
               "init_done", "test"]
CHECKS = ("setup", "hold")
DIRECTIONS = ("input", "output")
MODE_NAMES = {"func": "functional", "shift": "shift"}

NUMBER = r"(-?[0-9.]+)"
PATTERNS = {
    "header": re.compile(r"port budgets of fre_slice in fre_top at (\w+) in mode (\w+), routed and extracted, "
                         r"propagated clocks"),
    "constraints": re.compile(r"constraints (\S+)"),
    "period": re.compile(rf"period {NUMBER}"),
    "budget": re.compile(rf"budget (input_max|input_min|output_max|output_min) {NUMBER} from (\S+)"),
    "skip": re.compile(r"skip (.+)"),
    "judge": re.compile(r"judge (only|all but) (.+)"),
    "slice": re.compile(rf"slice (\S+) (\S+) clock_pin {NUMBER} {NUMBER} slew {NUMBER} tree {NUMBER} reference {NUMBER}"),
    "input": re.compile(rf"pin (\S+) (\S+) input timed late {NUMBER} early {NUMBER} setup {NUMBER} hold {NUMBER}"),
    "output": re.compile(rf"pin (\S+) (\S+) output timed required_max {NUMBER} required_min {NUMBER} setup {NUMBER} hold {NUMBER}"),
    "tied": re.compile(r"pin (\S+) (\S+) input tied (TIE\S+)"),
    "unloaded": re.compile(r"pin (\S+) (\S+) output unloaded"),
    "static": re.compile(rf"pin (\S+) (\S+) input static late {NUMBER}"),
    "constant": re.compile(r"pin (\S+) (\S+) input constant ([01])"),
    "open": re.compile(r"pin (\S+) (\S+) (input|output) open"),
    "unknown": re.compile(r"pin (\S+) (\S+) (input|output) unknown (.*)"),
    "end": re.compile(r"end slices (\d+) pins (\d+)"),
}


def group_of(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    if base in ("scan_in", "scan_out", "test_mode"):
        return "test"
    for prefix in ("desc_", "par_", "probe_", "hist_", "dec_"):
        if base.startswith(prefix):
            return prefix + "*"
    return base


def group_label(group):
    return "test (scan_in, scan_out, test_mode)" if group == "test" else group


def base_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def selects(judge, pin):
    """Whether a report's judge line, ('only' or 'all but', names), takes a pin."""
    kind, names = judge
    return (base_of(pin) in names) == (kind == "only")


class Report:
    def __init__(self, path):
        self.path = path
        self.corner = None
        self.mode = None
        self.constraints = None
        self.period = None
        self.budgets = {}
        self.skip = None
        self.judge = None
        self.slices = {}
        self.pins = {}
        self.end = None
        self.errors = []


def parse_report(path):
    report = Report(path)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        report.errors.append(f"{path}: cannot read ({error.strerror})")
        return report
    for number, line in enumerate(lines, 1):
        for kind, pattern in PATTERNS.items():
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            kind = None
        where = f"{path}:{number}"
        if kind is None:
            report.errors.append(f"{where}: unparsed line: {line}")
        elif report.end is not None:
            report.errors.append(f"{where}: line after the end line: {line}")
        elif kind == "header":
            report.corner, report.mode = match.group(1), match.group(2)
        elif kind == "constraints":
            report.constraints = match.group(1)
        elif kind == "period":
            report.period = float(match.group(1))
        elif kind == "budget":
            report.budgets[match.group(1)] = (float(match.group(2)), match.group(3))
        elif kind == "skip":
            report.skip = set(match.group(1).split())
        elif kind == "judge":
            report.judge = (match.group(1), set(match.group(2).split()))
        elif kind == "slice":
            report.slices[match.group(1)] = {"orient": match.group(2), "reference": float(match.group(7))}
        elif kind == "end":
            report.end = (int(match.group(1)), int(match.group(2)))
        elif kind in ("open", "unknown"):
            what = "not connected in the top" if kind == "open" else \
                f"no timing that reads as one clock: {match.group(4)}"
            report.errors.append(f"{where}: {match.group(1)} {match.group(2)} {what}")
            report.pins[(match.group(1), match.group(2))] = {"kind": kind, "direction": match.group(3),
                                                             "mode": report.mode}
        else:
            slice_name, pin = match.group(1), match.group(2)
            if slice_name not in report.slices:
                report.errors.append(f"{where}: pin of a slice without its slice line: {line}")
            elif (slice_name, pin) in report.pins:
                report.errors.append(f"{where}: pin listed twice: {slice_name} {pin}")
            if kind in DIRECTIONS:
                entry = {"kind": kind, "direction": kind, "setup": float(match.group(5)),
                         "hold": float(match.group(6))}
            else:
                entry = {"kind": kind, "direction": "output" if kind == "unloaded" else "input"}
            entry["mode"] = report.mode
            report.pins[(slice_name, pin)] = entry
    if report.corner is None:
        report.errors.append(f"{path}: no header line")
    if report.constraints is None:
        report.errors.append(f"{path}: no constraints line")
    if report.period is None:
        report.errors.append(f"{path}: no period line")
    if set(report.budgets) != {"input_max", "input_min", "output_max", "output_min"}:
        report.errors.append(f"{path}: budgets incomplete: {sorted(report.budgets)}")
    if report.end is None:
        report.errors.append(f"{path}: no end line, the session stopped early")
    elif report.end != (len(report.slices), len(report.pins)):
        report.errors.append(f"{path}: end line counts {report.end}, found {len(report.slices)} slices "
                             f"and {len(report.pins)} pins")
    return report


def check(reports, lef_pins, corners, modes, static_pins):
    """The reports by mode and corner, what keeps them from being read as a whole, and the budget misses."""
    failures = []
    misses = []
    found = {}
    for report in reports:
        failures += report.errors
        if report.corner is None:
            continue
        key = (report.mode, report.corner)
        if key in found:
            failures.append(f"{report.mode} at {report.corner} given twice ({found[key].path}, {report.path})")
        found[key] = report
    for corner in corners:
        for mode in modes:
            if (mode, corner) not in found:
                failures.append(f"{mode} at {corner}: no report")
    for mode, corner in sorted(found):
        if mode not in modes or corner not in corners:
            failures.append(f"{mode} at {corner}: not one of the modes {' '.join(modes)} "
                            f"and corners {' '.join(corners)}")

    # Each report against the abstract's pins that its mode judges
    for (mode, corner), report in found.items():
        where = f"{corner} {mode}"
        if report.skip is None:
            failures.append(f"{where}: no skip line")
            continue
        if report.judge is None:
            failures.append(f"{where}: no judge line")
            continue
        if not lef_pins:
            continue
        expected = {name: direction for name, direction in lef_pins.items()
                    if name not in report.skip and selects(report.judge, name)}
        for slice_name in SLICES:
            if slice_name not in report.slices:
                failures.append(f"{where} {slice_name}: missing slice")
                continue
            pins = {pin: entry for (name, pin), entry in report.pins.items() if name == slice_name}
            if len(pins) != len(expected):
                failures.append(f"{where} {slice_name}: {len(pins)} pins, the abstract has {len(expected)} "
                                f"that {mode} judges")
            for pin in sorted(set(expected) - set(pins)):
                failures.append(f"{where} {slice_name} {pin}: missing pin")
            for pin in sorted(set(pins) - set(expected)):
                if pin in lef_pins and pin not in report.skip:
                    failures.append(f"{where} {slice_name} {pin}: not a pin that {mode} judges")
                else:
                    failures.append(f"{where} {slice_name} {pin}: not a budgeted pin of the abstract")
            for pin, entry in sorted(pins.items()):
                if pin in lef_pins and entry["direction"] != lef_pins[pin]:
                    failures.append(f"{where} {slice_name} {pin}: {entry['direction']} here, "
                                    f"{lef_pins[pin]} in the abstract")
                if entry["kind"] == "static" and pin not in static_pins:
                    failures.append(f"{where} {slice_name} {pin}: no clocked arrival, and not a static pin")
                if entry["kind"] == "constant" and pin not in static_pins:
                    failures.append(f"{where} {slice_name} {pin}: held constant by the mode, and not a static pin")
                for check_name in CHECKS:
                    if entry["kind"] in DIRECTIONS and entry[check_name] < 0:
                        misses.append(f"{where} {slice_name} {pin}: {entry['direction']} {check_name} "
                                      f"margin {entry[check_name]:.1f} ps")
        for slice_name in sorted(set(report.slices) - set(SLICES)):
            failures.append(f"{where} {slice_name}: unexpected slice")

    # Across the modes of a corner, every pin of every slice exactly once
    for corner in corners:
        present = [found[(mode, corner)] for mode in modes if (mode, corner) in found]
        skips = {frozenset(report.skip) for report in present if report.skip is not None}
        if len(skips) > 1:
            failures.append(f"{corner}: the modes skip different pins")
        complete = len(present) == len(modes) and all(report.judge for report in present)
        if not lef_pins or len(skips) != 1:
            continue
        skip = skips.pop()
        for pin in sorted(set(lef_pins) - skip):
            selecting = [report.mode for report in present if report.judge and selects(report.judge, pin)]
            if len(selecting) > 1 or (complete and not selecting):
                failures.append(f"{corner} {pin}: selected by {' and '.join(selecting) or 'no mode'}")
        # A pin that no mode judges is already missing from the report whose mode selects it
        for slice_name in SLICES:
            for pin in sorted(set(lef_pins) - skip):
                judging = [report.mode for report in present if (slice_name, pin) in report.pins]
                if len(judging) > 1:
                    failures.append(f"{corner} {slice_name} {pin}: judged in {' and '.join(judging)}")
    return found, failures, misses


def by_corner(found, corners, modes):
    """The pins of each corner from all of its modes, each entry naming its mode."""
    merged = {}
    for corner in corners:
        pins = {}
        for mode in modes:
            pins.update(found[(mode, corner)].pins)
        merged[corner] = pins
    return merged


def worst(pins, slice_name, direction, check_name, group=None, mode=None):
    """Lowest margin and its pin, or None where the slice has no timed pin of that kind."""
    best = None
    for (name, pin), entry in pins.items():
        if name != slice_name or entry["kind"] != direction:
            continue
        if group is not None and group_of(pin) != group:
            continue
        if mode is not None and entry["mode"] != mode:
            continue
        if best is None or entry[check_name] < best[0]:
            best = (entry[check_name], pin)
    return best


def rows(merged, modes):
    """(group, mode, direction) that have timed pins, in the order of the pin edge."""
    present = set()
    for pins in merged.values():
        for (_, pin), entry in pins.items():
            if entry["kind"] in DIRECTIONS:
                present.add((group_of(pin), entry["mode"], entry["direction"]))
    groups = GROUP_ORDER + sorted({group for group, _, _ in present} - set(GROUP_ORDER))
    return [(group, mode, direction) for group in groups for mode in modes for direction in DIRECTIONS
            if (group, mode, direction) in present]


def orientation(found, slice_name):
    for report in found.values():
        if slice_name in report.slices:
            return report.slices[slice_name]["orient"]
    return "?"


def text_tables(found, corners, modes):
    merged = by_corner(found, corners, modes)
    width = 26
    lines = []
    for corner in corners:
        for mode in modes:
            report = found[(mode, corner)]
            budgets = ", ".join(f"{key} {value:g} ({source})"
                                for key, (value, source) in sorted(report.budgets.items()))
            lines.append(f"{corner} {mode}: {report.constraints}, period {report.period:g} ps, budgets {budgets}")
            lines.append("  references " + ", ".join(f"{name} {report.slices[name]['reference']:.1f} ps"
                                                      for name in SLICES))
        for check_name in CHECKS:
            lines.append(f"{corner} {check_name} margin (ps), worst pin of each group and slice")
            header = f"  {'group':38} {'mode':6} {'':7}" + "".join(
                f"{name + ' (' + orientation(found, name) + ')':{width}}" for name in SLICES)
            lines.append(header)
            for group, mode, direction in rows(merged, modes) + [(None, None, "input"), (None, None, "output")]:
                label = "every pin" if group is None else group_label(group)
                cells = []
                for name in SLICES:
                    worst_pin = worst(merged[corner], name, direction, check_name, group, mode)
                    cells.append(f"{worst_pin[0]:7.1f} {worst_pin[1]:18}" if worst_pin else f"{'-':>7} {'':18}")
                lines.append(f"  {label:38} {mode or 'any':6} {direction:7}"
                             + "".join(f"{cell:{width}}" for cell in cells))
        lines.append("")
    return lines


def untimed(found, modes):
    """Pins that have no path to time, by kind and mode, with the slices they occur in."""
    kinds = {}
    for report in found.values():
        for (slice_name, pin), entry in report.pins.items():
            if entry["kind"] in ("tied", "unloaded", "static", "constant"):
                kinds.setdefault((entry["kind"], entry["mode"]), {}).setdefault(pin, set()).add(slice_name)
    lines = []
    for kind in ("tied", "unloaded", "static", "constant"):
        for mode in modes:
            pins = kinds.get((kind, mode), {})
            if not pins:
                continue
            listed = []
            for pin in sorted(pins, key=lambda name: (group_of(name), name)):
                slices = sorted(pins[pin])
                listed.append(pin if len(slices) == len(SLICES) else f"{pin} ({' '.join(slices)})")
            lines.append(f"{kind} in {mode}: {', '.join(listed)}")
    return lines


def rst_tables(found, corners, modes, run):
    merged = by_corner(found, corners, modes)
    pair = " / ".join(corners)
    intro = (f"The figures below are from {run}. Each cell gives the worst margin of a group in one "
             f"slice, in ps, as {pair}, and the last column names the worst pin of the row. The test "
             "pins are ``scan_in``, ``scan_out`` and ``test_mode``, and the mode column names the "
             "constraints that judged each group.")
    text = [
        "..",
        "   Generated by scripts/port_budgets.py (make port-budget-table) from the reports of",
        "   make port-budgets; do not edit.",
        "",
        *textwrap.wrap(intro, 96, break_on_hyphens=False),
        "",
    ]
    for check_name in CHECKS:
        text += [
            ".. list-table::",
            "   :header-rows: 1",
            "",
            f"   * - {check_name.capitalize()} ({pair})",
            "     - Mode",
            "     - Direction",
        ]
        text += [f"     - ``{name}`` ({orientation(found, name)})" for name in SLICES]
        text.append("     - Worst pin")
        for group, mode, direction in rows(merged, modes):
            label = "test pins" if group == "test" else f"``{group}``"
            text += [f"   * - {label}", f"     - {MODE_NAMES.get(mode, mode)}", f"     - {direction}"]
            lowest = None
            for name in SLICES:
                values = []
                for corner in corners:
                    worst_pin = worst(merged[corner], name, direction, check_name, group, mode)
                    values.append(f"{worst_pin[0]:.1f}" if worst_pin else "-")
                    if worst_pin and (lowest is None or worst_pin[0] < lowest[0]):
                        lowest = (worst_pin[0], f"``{name}/{worst_pin[1]}`` at {corner}")
                text.append(f"     - {' / '.join(values)}")
            text.append(f"     - {lowest[1]}")
        text.append("")
    text += ["..", "   End of the generated tables."]
    return text


def replace_block(doc_path, block):
    lines = open(doc_path).read().splitlines()
    start = next((i for i, line in enumerate(lines)
                  if line.startswith("   Generated by scripts/port_budgets.py")), None)
    end = next((i for i, line in enumerate(lines) if line == "   End of the generated tables."), None)
    if start is None or end is None or end < start:
        return False
    lines[start - 1:end + 1] = block
    with open(doc_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the slice abstract")
    parser.add_argument("reports", nargs="+", help="one port budget report a corner and mode")
    parser.add_argument("--corners", default="SS FF", help="corners that must each have a report")
    parser.add_argument("--modes", default="func shift", help="modes that must each have a report a corner")
    parser.add_argument("--static", default="test_mode", help="pins allowed no clocked arrival")
    parser.add_argument("--doc", help="replace the generated tables in this document")
    parser.add_argument("--run", default="", help="the run that made the reports, for --doc")
    args = parser.parse_args()

    corners = args.corners.split()
    modes = args.modes.split()
    lef_pins, lef_fault = {}, "no signal pins"
    try:
        lef_pins = {name: direction for _, _, name, _, direction in read_pins(open(args.lef).read())}
    except OSError as error:
        lef_fault = error.strerror
    except SystemExit as error:
        lef_fault = str(error.code)
    reports = [parse_report(path) for path in args.reports]
    found, failures, misses = check(reports, lef_pins, corners, modes, set(args.static.split()))
    if not lef_pins:
        failures.append(f"{args.lef}: {lef_fault}")

    # Tables, misses included, once every report reads whole
    if not failures:
        print("\n".join(text_tables(found, corners, modes) + untimed(found, modes)))
        if args.doc and not args.run:
            failures.append("--run must name the run that made the reports")
        elif args.doc and not replace_block(args.doc, rst_tables(found, corners, modes, args.run)):
            failures.append(f"{args.doc}: no generated tables to replace")

    # A miss exits with 1, anything that keeps the reports from being read whole with 2
    if failures or misses:
        for failure in failures + misses:
            print(f"FAIL: {failure}")
        print(f"PORT BUDGETS FAIL: {len(misses)} budget misses and {len(failures)} other faults "
              f"in {' '.join(args.reports)}")
        sys.exit(2 if failures else 1)
    pins = by_corner(found, corners, modes)[corners[0]].values()
    timed = sum(1 for entry in pins if entry["kind"] in DIRECTIONS)
    print(f"PORT BUDGETS PASS: {len(SLICES)} slices of {len(pins) // len(SLICES)} budgeted pins at "
          f"{' and '.join(corners)} in the modes {' and '.join(modes)}, {timed} pins with a path, "
          "every margin 0 or better")


if __name__ == "__main__":
    main()
