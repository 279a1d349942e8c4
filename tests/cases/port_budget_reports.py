#!/usr/bin/env python3
"""Port budget reports for scripts/port_budgets.py: a good set and one fault a case.

usage: port_budget_reports.py OUT_DIR
Writes a small slice abstract, good/MODE_CORNER.txt for func and shift at SS and FF, and one folder
a bad case, each with the reports the summary must refuse and a file 'reason' with the text its FAIL
line must contain.
"""

import sys
from pathlib import Path

PINS = [
    ("desc_valid", "INPUT"), ("desc_data[0]", "INPUT"), ("desc_data[1]", "INPUT"),
    ("desc_ready", "OUTPUT"), ("slice_id[0]", "INPUT"), ("clk", "INPUT"), ("scan_en", "INPUT"),
    ("test_mode", "INPUT"), ("hist_valid", "OUTPUT"), ("dec_valid", "OUTPUT"), ("scan_in[0]", "INPUT"),
    ("scan_out[0]", "OUTPUT"),
]
TEST_PINS = "scan_in scan_out test_mode"
SLICES = [("u_slice0", "MY"), ("u_slice1", "R0"), ("u_slice2", "MY"), ("u_slice3", "R0")]


def lef():
    lines = ["MACRO fre_slice"]
    for index, (name, direction) in enumerate(PINS):
        y = 10 + index * 0.55
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M4 ;", f"        RECT 0 {y:.3f} 0.1 {y + 0.024:.3f} ;", "    END",
                  f"  END {name}"]
    lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "  END VDD", "END fre_slice"]
    return "\n".join(lines) + "\n"


def header(corner, mode):
    period, judge = ("741.000", "all but") if mode == "func" else ("10000.000", "only")
    return [
        f"port budgets of fre_slice in fre_top at {corner} in mode {mode}, routed and extracted, propagated clocks",
        f"constraints constraints/fre_top_{mode}.sdc",
        f"period {period}",
        "budget input_max 400 from constraints/fre_slice.sdc",
        "budget input_min 20 from constraints/fre_slice.sdc",
        "budget output_max 400 from constraints/fre_slice.sdc",
        "budget output_min -30 from constraints/fre_slice.sdc",
        "skip clk scan_en",
        f"judge {judge} {TEST_PINS}",
    ]


def func_report(corner, reference):
    lines = header(corner, "func")
    for name, orient in SLICES:
        lines.append(f"slice {name} {orient} clock_pin 156.700 179.300 slew 25.800 tree 195.900 "
                     f"reference {reference:.3f}")
        for pin in ("desc_valid", "desc_data[0]", "desc_data[1]"):
            lines.append(f"pin {name} {pin} input timed late {reference + 170:.3f} early {reference + 80:.3f} "
                         "setup 230.000 hold 60.000")
        for pin in ("desc_ready", "dec_valid"):
            lines.append(f"pin {name} {pin} output timed required_max {reference + 560:.3f} "
                         f"required_min {reference - 20:.3f} setup 219.000 hold 50.000")
        lines.append(f"pin {name} slice_id[0] input tied TIELOx1_ASAP7_75t_L")
        if name == "u_slice0":
            lines.append(f"pin {name} hist_valid output timed required_max {reference + 536:.3f} "
                         f"required_min {reference - 40:.3f} setup 195.000 hold 70.000")
        else:
            lines.append(f"pin {name} hist_valid output unloaded")
    return end_line(lines)


def shift_report(corner, reference):
    lines = header(corner, "shift")
    for name, orient in SLICES:
        lines.append(f"slice {name} {orient} clock_pin 156.700 179.300 slew 25.800 tree 195.900 "
                     f"reference {reference:.3f}")
        lines.append(f"pin {name} scan_in[0] input timed late {reference + 320:.3f} early {reference + 140:.3f} "
                     "setup 80.000 hold 120.000")
        lines.append(f"pin {name} scan_out[0] output timed required_max {reference + 9660:.3f} "
                     f"required_min {reference - 120:.3f} setup 60.000 hold 150.000")
        lines.append(f"pin {name} test_mode input constant 1")
    return end_line(lines)


def end_line(lines):
    pins = sum(1 for line in lines if line.startswith("pin "))
    return lines + [f"end slices {sum(1 for line in lines if line.startswith('slice '))} pins {pins}"]


def write_case(out, name, reports, reason):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.txt"):
        old.unlink()
    for key, lines in reports.items():
        (folder / f"{key}.txt").write_text("\n".join(lines) + "\n")
    if reason:
        (folder / "reason").write_text(reason + "\n")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: port_budget_reports.py OUT_DIR")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    (out / "fre_slice.lef").write_text(lef())
    good = {"func_SS": func_report("SS", 363.9), "func_FF": func_report("FF", 238.4),
            "shift_SS": shift_report("SS", 364.2), "shift_FF": shift_report("FF", 238.6)}
    write_case(out, "good", good, "")

    def changed(key, edit):
        reports = {name: list(lines) for name, lines in good.items()}
        reports[key] = edit(reports[key])
        return reports

    def replace(old, new):
        def edit(lines):
            assert old in lines, old
            return [new if line == old else line for line in lines]
        return edit

    def recount(lines):
        return end_line([line for line in lines if not line.startswith("end ")])

    write_case(out, "hold_miss", changed("func_FF", replace(
        "pin u_slice2 dec_valid output timed required_max 798.400 required_min 218.400 setup 219.000 hold 50.000",
        "pin u_slice2 dec_valid output timed required_max 798.400 required_min 272.400 setup 219.000 hold -4.000")),
        "u_slice2 dec_valid: output hold margin -4.0 ps")
    write_case(out, "unparsed", changed("func_SS", lambda lines: lines[:11] + ["Error: report_arrival, no pin"]
                                        + lines[11:]), "unparsed line")
    write_case(out, "missing_corner", {key: lines for key, lines in good.items() if key.endswith("_SS")},
               "at FF: no report")
    write_case(out, "missing_shift", {key: lines for key, lines in good.items() if key != "shift_SS"},
               "shift at SS: no report")

    def drop_slice(lines):
        return recount([line for line in lines if " u_slice3 " not in line])
    write_case(out, "missing_slice", changed("func_SS", drop_slice), "func u_slice3: missing slice")

    def drop_pin(lines):
        return recount([line for line in lines if not line.startswith("pin u_slice1 desc_data[1] ")])
    write_case(out, "pin_count", changed("func_FF", drop_pin), "u_slice1: 6 pins, the abstract has 7 that func judges")
    write_case(out, "unclocked", changed("func_SS", replace(
        "pin u_slice0 desc_valid input timed late 533.900 early 443.900 setup 230.000 hold 60.000",
        "pin u_slice0 desc_valid input static late 533.900")), "desc_valid: no clocked arrival")
    write_case(out, "no_timing", changed("func_SS", replace(
        "pin u_slice1 hist_valid output unloaded",
        "pin u_slice1 hist_valid output unknown {{clk ^} {--- --- --- ---}}")), "no timing that reads as one clock")
    write_case(out, "cut_short", changed("shift_FF", lambda lines: lines[:20]), "no end line")

    # A test pin that the functional session judges as well
    def judge_scan_in(lines):
        slice_line = lines.index(next(line for line in lines if line.startswith("slice u_slice1 ")))
        lines.insert(slice_line + 1, "pin u_slice1 scan_in[0] input timed late 600.100 early 443.900 "
                     "setup 163.800 hold 60.000")
        return recount(lines)
    write_case(out, "judged_twice", changed("func_SS", judge_scan_in), "u_slice1 scan_in[0]: judged in func and shift")
    print(f"port_budget_reports: {out}")


if __name__ == "__main__":
    main()
