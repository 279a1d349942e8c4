#!/usr/bin/env python3
"""Flat timing logs for the summary: a good set, and one log of each kind that must fail."""

import sys
from pathlib import Path

out = Path(sys.argv[1])
modes = sys.argv[2:]
out.mkdir(parents=True, exist_ok=True)

figures = ("FLAT {mode} {corner} clocks propagated setup_wns {setup} setup_tns {setup_tns} "
           "hold_wns {hold} hold_tns {hold_tns} unannotated {unannotated} unloaded 125\n")
good = {"SS": {"setup": "12.5", "hold": "20.1"}, "FF": {"setup": "180.0", "hold": "4.2"}}


def log(name, mode, corner, **changes):
    values = dict(mode=mode, corner=corner, setup_tns="0.0", hold_tns="0.0", unannotated=0, **good[corner])
    values.update(changes)
    (out / f"{name}.log").write_text(figures.format(**values))


for mode in modes:
    for corner in good:
        log(f"good_{mode}_{corner}", mode, corner)

log("hold_func_FF", "func", "FF", hold="-6.3", hold_tns="-40.2")
log("setup_shift_SS", "shift", "SS", setup="-3.1", setup_tns="-9.3")
log("no_rc_func_flow_SS", "func_flow", "SS", unannotated=2)
log("unparsed_func_FF", "func", "FF", hold="nan")
(out / "cut_func_SS.log").write_text("[INFO ORD-0030] Using 4 thread(s).\nFound 125 unannotated drivers.\n")
print(f"flat_timing_logs: {out}")
