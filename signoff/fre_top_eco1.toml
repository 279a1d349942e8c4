# Rate-estimator top after ECO 1: release 1.1's top, changed in metal with spare cells
include = ["signoff/fre_top_eco1.limits.toml", "signoff/fre_top_common.toml"]
design = "build/eco1/fre_top_eco1.json"

[files]
synth = "build/eco1/synth/synth.v"
def = "build/fre_top_eco1/6_final.def"
gds = "build/fre_top_eco1/6_final.gds"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ like NONSEQ and BUSY like IDLE, since it keeps no burst state and its one wait state comes from the transfer's own address, so only htrans[1] decides whether a transfer starts"

# ECO 1's frozen layout: release 1.1's routed top, with only the spare cells' connections and
# wires and vias on M1 to V3 and M4 changed (Integration notes, Changes from release 1.1)
[frozen]
start = "build/fre_top/6_final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change: every cell stays as release 1.1 placed it, and the layers from V4 up are held"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that ECO 1's cell list touches: 13 new, 5 that lose a pin, 12 that gain one
[[goal]]
figure = "nets_rerouted"
max = 30

# Design review findings, each planted back into the patched copy of the top's RTL, which make
# remakes from the released sources
[[fault]]
patch = "tests/faults/core_reset_read_locked.patch"
build = "make eco1-src"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/ahb_reset_stale_result.patch"
build = "make eco1-src"
fails = "bench:run/test=reset_ahb"

[[fault]]
patch = "tests/faults/gated_reset_probe_data.patch"
build = "make eco1-src"
fails = "bench:run/test=reset_ahb"
release = true

[[fault]]
patch = "tests/faults/sender_reset_clears_held.patch"
command = "bash tests/unit/cdc/run.sh"
says = "CDC FAIL held"

[[fault]]
patch = "tests/faults/zero_divide.patch"
build = "make eco1-src"
fails = "bench:run/test=fair_switch"
release = true

# ECO 1's own plan-review findings, planted into the patched copy
[[fault]]
patch = "tests/faults/eco1_hold_on_hready.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/eco1_late_write.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/eco1_reset_survives.patch"
fails = "bench:run/test=reset_ahb"
