#!/usr/bin/env python3
"""Flat timing logs for the summary: one good pair, one cut short, one with a hold miss."""

import sys
from pathlib import Path

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
good = "FLAT {corner} clocks propagated setup_wns {setup} setup_tns 0.0 hold_wns {hold} hold_tns 0.0\n"
(out / "good_SS.log").write_text(good.format(corner="SS", setup="12.5", hold="20.1"))
(out / "good_FF.log").write_text(good.format(corner="FF", setup="180.0", hold="4.2"))
(out / "hold_FF.log").write_text(good.format(corner="FF", setup="180.0", hold="-6.3").replace("hold_tns 0.0", "hold_tns -40.2"))
(out / "cut_SS.log").write_text("[INFO ORD-0030] Using 4 thread(s).\nFound 0 unannotated drivers.\n")
print(f"flat_timing_logs: {out}")
