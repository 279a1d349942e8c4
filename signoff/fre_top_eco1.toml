# Rate-estimator top after ECO 1: release 1.1's top, changed in metal with spare cells
include = "signoff/fre_top_eco1.limits.toml"
design = "build/eco1/fre_top_eco1.json"

[files]
synth = "build/eco1/synth/synth.v"
def = "build/fre_top_eco1/6_final.def"
gds = "build/fre_top_eco1/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fre_slice"
lef = "build/fre_slice/views/fre_slice.lef"
gds = "build/fre_slice/6_final.gds"
lib = { slow = "build/fre_slice/views/fre_slice_SS.lib", typical = "build/fre_slice/views/fre_slice_TT.lib", fast = "build/fre_slice/views/fre_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fre_top_func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_top_shift.sdc"]

# Scan data, and every port in the shift mode (Floorplan and clocking, Port budgets).
# scan_en and test_mode have no port delay: the SDC bounds them by half the shift period.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released by a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_core.u_config.ack", "u_ahb.u_core.u_request.ack", "u_ahb.u_core.u_result.req", "u_ahb.u_core.u_status.req", "u_ahb.u_regs.u_config.req", "u_ahb.u_regs.u_status.ack", "u_timestamp.core_ready"]
reason = "request and acknowledge of the four-phase crossings, and core ready, each into a two-flop fre_sync of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_regs.u_request.req", "u_ahb.u_regs.u_result.ack"]
gated_by = ["u_ahb.u_core.ahb_ready"]
reason = "flow-read request and result acknowledge into a two-flop fre_sync of clk, held in reset with the AHB side through ahb_ready"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_core.u_status.held", "u_ahb.u_core.u_result.held", "u_ahb.u_regs.u_request.held", "u_ahb.u_regs.u_config.held"]
reason = "held images, stable from the request until the acknowledge falls, and captured only while the synchronized request is high"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test pins, held constant by the tester outside scan shift and tied low in the system"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, five chains on clk (ports 40 to 44) and one on hclk (port 45); the slices' chains join ports 0 to 39"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ like NONSEQ and BUSY like IDLE, since it keeps no burst state and its one wait state comes from the transfer's own address, so only htrans[1] decides whether a transfer starts"

[[allow]]
what = "unread_input"
names = ["hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field reaches above bit 24 (CAPACITY is bits 24 to 0), and unused write bits are ignored"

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
