#!/usr/bin/env python3
"""Write copies of one mode and corner's model report that scripts/model_ports.py must refuse or pass.

usage: model_port_reports.py MODEL_REPORT FLAT_REPORT MARGINS TOLERANCE OUT_DIR
Each case is OUT_DIR/NAME/ with model.txt, flat.txt, margins.csv and expect, whose first word is
pass or fail and whose rest is a line that the check's output must hold.
"""

import os
import shutil
import sys

model_path, flat_path, margins_path, tolerance, out_dir = sys.argv[1:6]
tolerance = float(tolerance)
model_text = open(model_path).read()
flat = {line.split()[1]: line.split() for line in open(flat_path) if line.startswith("PORT ")}
mode, corner = (lambda words: (words[words.index("mode") + 1], words[words.index("corner") + 1]))(model_text.split("\n", 1)[0].split())


def margin_of(port, check):
    for line in open(margins_path).read().splitlines()[1:]:
        fields = line.split(",")
        if fields[0] == port and mode in fields[1].split() and corner in fields[2].split() and fields[3] == check:
            return float(fields[4])
    raise SystemExit(f"model_port_reports: no {check} margin for {port} in {mode} {corner}")


def with_slack(port, check, value):
    """The model report with one port's slack set to value."""
    lines = model_text.splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PORT", port]:
            words[3 if check == "setup" else 4] = f"{value:.6f}"
            lines[index] = " ".join(words)
            return "\n".join(lines) + "\n"
    raise SystemExit(f"model_port_reports: no port {port} in {model_path}")


def flat_slack(port, check):
    return float(flat[port][3 if check == "setup" else 4])


def write(name, model, expect, extra_margin=""):
    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "model.txt"), "w") as file:
        file.write(model)
    shutil.copy(flat_path, os.path.join(folder, "flat.txt"))
    with open(os.path.join(folder, "margins.csv"), "w") as file:
        file.write(open(margins_path).read() + extra_margin)
    with open(os.path.join(folder, "expect"), "w") as file:
        file.write(expect + "\n")


# Optimism just over the tolerance at a data port with no margin
over = tolerance + 0.5
write("optimistic_hold", with_slack("scan_in[1]", "hold", flat_slack("scan_in[1]", "hold") + over),
      f"fail scan_in[1] hold: the model reads +{over:.1f} ps better than flat timing")

# Optimism beyond a listed margin
beyond = margin_of("scan_en", "setup") + tolerance + 1.0
write("beyond_margin", with_slack("scan_en", "setup", flat_slack("scan_en", "setup") + beyond),
      f"fail scan_en setup: the model reads +{beyond:.1f} ps better than flat timing, beyond its listed margin")

# A margin row that matches no port
write("stray_margin", model_text, "fail margin scan_enable", f"scan_enable,{mode},{corner},setup,10,Misspelt\n")

# Pessimism passes and is counted
write("pessimistic_setup", with_slack("scan_in[1]", "setup", flat_slack("scan_in[1]", "setup") - 40.0),
      "pass MODEL PORTS PASS")
print(f"model_port_reports: four cases from {mode} {corner} in {out_dir}")
