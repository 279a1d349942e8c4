#!/usr/bin/env python3
"""Timing view of the slice with its port budgets in place of its own port timing.

The top is built against these views so that its side of every spine path meets the slice's
budget, not only the slice's real need. The late view, for setup, has each input's setup leave
the top exactly the input budget, and each output change as late as the output budget allows.
The early view, for hold, has each input's hold ask for the earliest arrival of the budget, and
each output change as early as the budget allows. All of these count from the mean clock
arrival at the slice's registers, which is the clock pin's arrival plus the view's own tree.
Where the slice's real figure is the more demanding, it stays. Sign-off and the final stage
keep the real views.

usage: budget_view.py late|early SLICE.lib MODE.sdc SHARED.sdc OUT.lib
"""
import re
import sys

UNBUDGETED = {"clk", "scan_en"}


def fail(message):
    print(f"budget_view: {message}", file=sys.stderr)
    sys.exit(1)


def sdc_figure(text, pattern, what):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        fail(f"expected one {what}, found {len(found)}")
    return float(found[0])


def sdc_budget(text, command, side):
    found = re.findall(rf"^{command} \{{\*\}}\$spine -{side} (-?[0-9.]+) ", text, re.M)
    if len(found) != 1:
        fail(f"expected one '{command} -{side}' spine budget, found {len(found)}")
    return float(found[0])


def block_end(text, open_brace):
    depth = 0
    for position in range(open_brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    fail("unbalanced braces")


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_(\d) : (\w+);", body)
        indexes = {number: [float(value) for value in values.split(",")]
                   for number, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        found[match.group(1)] = (dict(variables), indexes)
    return found


def tree_table(text, kind):
    match = re.search(rf"timing_type : {kind};\s*cell_rise\((\w+)\) \{{\s*values\(\"([0-9.,]+)\"\)", text)
    if not match:
        fail(f"no {kind} arc")
    return match.group(1), [float(value) for value in match.group(2).split(",")]


def interpolate(points, values, x):
    if x <= points[0]:
        return values[0]
    for i in range(1, len(points)):
        if x <= points[i]:
            share = (x - points[i - 1]) / (points[i] - points[i - 1])
            return values[i - 1] + share * (values[i] - values[i - 1])
    return values[-1]


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ("late", "early"):
        fail(__doc__.strip().splitlines()[-1])
    side, lib_path, mode_path, sdc_path, out_path = sys.argv[1:]
    text = open(lib_path).read()
    sdc = open(sdc_path).read()
    period = sdc_figure(open(mode_path).read(), r"^set clk_period ([0-9.]+)$", "clock period")
    uncertainty = sdc_figure(sdc, r"^set_clock_uncertainty -setup ([0-9.]+) ", "setup uncertainty")
    hold_uncertainty = sdc_figure(sdc, r"^set_clock_uncertainty -hold ([0-9.]+) ", "hold uncertainty")
    early_derate = sdc_figure(sdc, r"^set_timing_derate -early ([0-9.]+)$", "early derate")
    late_derate = sdc_figure(sdc, r"^set_timing_derate -late ([0-9.]+)$", "late derate")
    input_max = sdc_budget(sdc, "set_input_delay", "max")
    output_max = sdc_budget(sdc, "set_output_delay", "max")
    input_min = sdc_budget(sdc, "set_input_delay", "min")
    output_min = sdc_budget(sdc, "set_output_delay", "min")

    # Insertion: mean of the shortest and longest tree at the clock pin's slew
    table_templates = templates(text)
    trees = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        template, values = tree_table(text, kind)
        variables, indexes = table_templates[template]
        if variables.get("1") != "input_net_transition":
            fail(f"{kind} is not indexed by the clock's slew")
        trees[kind] = (indexes["1"], values)

    def insertion(slew):
        return sum(interpolate(*trees[kind], slew) for kind in trees) / 2

    # Setup that leaves the top the input budget: period - uncertainty - setup = insertion + budget
    def input_setup(slew):
        return period - uncertainty - input_max - insertion(slew)

    # Latest change at an output: insertion + period - budget. The timer derates the arc, so it is
    # written that much smaller (or larger, early), to be timed at the budget itself.
    def output_late(slew):
        return (insertion(slew) + period - output_max) / late_derate

    # Hold that asks for the earliest arrival of the budget: uncertainty + hold = insertion + budget
    def input_hold(slew):
        return insertion(slew) + input_min - hold_uncertainty

    # Earliest change at an output: insertion - budget (the minimum output delay is negative)
    def output_early(slew):
        return (insertion(slew) - output_min) / early_derate

    def raise_to(floor):
        return lambda value, slew: max(value, floor(slew))

    def lower_to(ceiling):
        return lambda value, slew: min(value, ceiling(slew))

    if side == "late":
        input_arc, input_rule = "setup_rising", raise_to(input_setup)
        output_rule = raise_to(output_late)
    else:
        input_arc, input_rule = "hold_rising", raise_to(input_hold)
        output_rule = lower_to(output_early)

    def rewrite_tables(body, kinds, clock_variable, rule):
        changed = 0

        def table(match):
            nonlocal changed
            template = match.group(2)
            variables, indexes = table_templates[template]
            clock_index = [number for number, name in variables.items() if name == clock_variable]
            if len(clock_index) != 1:
                fail(f"template {template} has no {clock_variable}")
            rows = re.findall(r'"([^"]*)"', match.group(3))
            grid = [[float(value) for value in row.split(",")] for row in rows]
            slews = indexes[clock_index[0]]
            for r, row in enumerate(grid):
                for c in range(len(row)):
                    slew = slews[r] if clock_index[0] == "1" else slews[c]
                    row[c] = rule(row[c], slew)
            changed += 1
            lines = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in grid)
            return f"{match.group(1)}({template}) {{\n values({lines});"

        pattern = rf"(\b(?:{'|'.join(kinds)}))\((\w+)\) \{{\s*values\(((?:\s*\"[^\"]*\",?\\?)+)\);"
        return re.sub(pattern, table, body), changed

    # Each pin with its timing arcs
    out = []
    position = 0
    counts = {"inputs": 0, "outputs": 0}
    for match in re.finditer(r'pin\("([^"]+)"\) \{', text):
        name = match.group(1)
        start = match.end() - 1
        end = block_end(text, start)
        if start < position:
            continue
        out.append(text[position:start])
        body = text[start:end + 1]
        base = name.split("[")[0]
        direction = re.search(r"direction : (\w+);", body)
        if base not in UNBUDGETED and direction:
            arcs = []
            for arc in re.finditer(r"timing\(\) \{", body):
                arc_end = block_end(body, arc.end() - 1)
                arcs.append((arc.start(), arc_end + 1))
            pieces = []
            last = 0
            for arc_start, arc_end in arcs:
                arc_body = body[arc_start:arc_end]
                if direction.group(1) == "input" and f"timing_type : {input_arc};" in arc_body:
                    arc_body, changed = rewrite_tables(arc_body, ["rise_constraint", "fall_constraint"],
                                                       "related_pin_transition", input_rule)
                    counts["inputs"] += changed > 0
                elif direction.group(1) == "output" and "timing_type : rising_edge;" in arc_body:
                    arc_body, changed = rewrite_tables(arc_body, ["cell_rise", "cell_fall"],
                                                       "input_net_transition", output_rule)
                    counts["outputs"] += changed > 0
                pieces.append(body[last:arc_start])
                pieces.append(arc_body)
                last = arc_end
            pieces.append(body[last:])
            body = "".join(pieces)
        out.append(body)
        position = end + 1
    out.append(text[position:])

    if counts["inputs"] == 0 or counts["outputs"] == 0:
        fail(f"no budgeted arcs written ({counts})")
    with open(out_path, "w") as handle:
        handle.write("".join(out))
    budgets = (input_max, output_max) if side == "late" else (input_min, output_min)
    print(f"budget_view: {side} view, {counts['inputs']} inputs at a {budgets[0]:g} ps budget, "
          f"{counts['outputs']} outputs at {budgets[1]:g} ps, insertion "
          f"{insertion(trees['max_clock_tree_path'][0][0]):.1f} ps at the smallest slew")


if __name__ == "__main__":
    main()
