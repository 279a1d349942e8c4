#!/usr/bin/env python3
"""RTL copies that leave state unknown after reset, for the four-state check.
Each case writes its one changed file and a file list with it in place of the original."""

import argparse
import json
import sys
from pathlib import Path

# case: (file, text, replacement)
CASES = {
    # The bin's clock gate stays closed in reset, so the synchronous clear never lands
    "gate_closed_in_reset": ("rtl/fre_hist_bin.sv", ".enable  (load || !rst_n),", ".enable  (load),"),
    # The initialization row is not reset, so init_done and desc_ready never become known
    "init_row_not_reset": ("rtl/fre_sram_channel.sv", "      init_row <= '0;\n", ""),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path)
    parser.add_argument("out_dir", type=Path)
    args = parser.parse_args()

    files = json.loads(args.design.read_text())["files"]
    for case, (path, text, replacement) in CASES.items():
        source = Path(path).read_text()
        if source.count(text) != 1:
            sys.exit(f"fourstate_break: {case}: the text to change is not in {path} exactly once")
        case_dir = args.out_dir / case
        case_dir.mkdir(parents=True, exist_ok=True)
        changed = case_dir / Path(path).name
        changed.write_text(source.replace(text, replacement))
        listed = [str(changed) if name == path else name for name in files]
        (case_dir / "rtl.f").write_text("\n".join(listed) + "\n")
        print(f"{case}: {path} changed")


if __name__ == "__main__":
    main()
