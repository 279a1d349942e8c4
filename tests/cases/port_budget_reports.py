#!/usr/bin/env python3
"""Port budget reports for scripts/port_budgets.py: a good pair and one fault a case.

usage: port_budget_reports.py OUT_DIR
Writes a small slice abstract, good/{SS,FF}.txt and one folder a bad case, each with the reports
the summary must refuse and a file 'reason' with the text its FAIL line must contain.
"""

import sys
from pathlib import Path

PINS = [
    ("desc_valid", "INPUT"), ("desc_data[0]", "INPUT"), ("desc_data[1]", "INPUT"),
    ("desc_ready", "OUTPUT"), ("slice_id[0]", "INPUT"), ("clk", "INPUT"), ("scan_en", "INPUT"),
    ("test_mode", "INPUT"), ("hist_valid", "OUTPUT"), ("dec_valid", "OUTPUT"),
]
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


def report(corner, reference):
    lines = [
        f"port budgets of fre_slice in fre_top at {corner}, routed and extracted, propagated clocks",
        "period 741.000",
        "budget input_max 400 from constraints/fre_slice.sdc",
        "budget input_min 20 from constraints/fre_slice.sdc",
        "budget output_max 400 from constraints/fre_slice.sdc",
        "budget output_min -30 from constraints/fre_slice.sdc",
        "skip clk scan_en",
    ]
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
        lines.append(f"pin {name} test_mode input static late 521.357")
        if name == "u_slice0":
            lines.append(f"pin {name} hist_valid output timed required_max {reference + 536:.3f} "
                         f"required_min {reference - 40:.3f} setup 195.000 hold 70.000")
        else:
            lines.append(f"pin {name} hist_valid output unloaded")
    pins = sum(1 for line in lines if line.startswith("pin "))
    lines.append(f"end slices {len(SLICES)} pins {pins}")
    return lines


def write_case(out, name, reports, reason):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.txt"):
        old.unlink()
    for corner, lines in reports.items():
        (folder / f"{corner}.txt").write_text("\n".join(lines) + "\n")
    if reason:
        (folder / "reason").write_text(reason + "\n")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: port_budget_reports.py OUT_DIR")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    (out / "fre_slice.lef").write_text(lef())
    good = {"SS": report("SS", 363.9), "FF": report("FF", 238.4)}
    write_case(out, "good", good, "")

    def changed(corner, edit):
        reports = {key: list(lines) for key, lines in good.items()}
        reports[corner] = edit(reports[corner])
        return reports

    def replace(old, new):
        return lambda lines: [line.replace(old, new) if old in line else line for line in lines]

    write_case(out, "hold_miss", changed("FF", replace(
        "pin u_slice2 dec_valid output timed required_max 798.400 required_min 218.400 setup 219.000 hold 50.000",
        "pin u_slice2 dec_valid output timed required_max 798.400 required_min 272.400 setup 219.000 hold -4.000")),
        "u_slice2 dec_valid: output hold margin -4.0 ps")
    write_case(out, "unparsed", changed("SS", lambda lines: lines[:9] + ["Error: report_arrival, no pin"] + lines[9:]),
               "unparsed line")
    write_case(out, "missing_corner", {"SS": good["SS"]}, "corner FF: no report")

    def drop_slice(lines):
        kept = [line for line in lines if " u_slice3 " not in line and not line.startswith("end ")]
        return kept + [f"end slices 3 pins {sum(1 for line in kept if line.startswith('pin '))}"]
    write_case(out, "missing_slice", changed("SS", drop_slice), "u_slice3: missing slice")

    def drop_pin(lines):
        kept = [line for line in lines if not line.startswith("pin u_slice1 desc_data[1] ")]
        return kept[:-1] + [f"end slices 4 pins {sum(1 for line in kept if line.startswith('pin '))}"]
    write_case(out, "pin_count", changed("FF", drop_pin), "u_slice1: 7 pins, the abstract has 8")
    write_case(out, "unclocked", changed("SS", replace(
        "pin u_slice0 desc_valid input timed late 533.900 early 443.900 setup 230.000 hold 60.000",
        "pin u_slice0 desc_valid input static late 533.900")), "desc_valid: no clocked arrival")
    write_case(out, "no_timing", changed("SS", replace(
        "pin u_slice1 hist_valid output unloaded",
        "pin u_slice1 hist_valid output unknown {{clk ^} {--- --- --- ---}}")), "no timing that reads as one clock")
    write_case(out, "cut_short", changed("FF", lambda lines: lines[:20]), "no end line")
    print(f"port_budget_reports: {out}")


if __name__ == "__main__":
    main()
