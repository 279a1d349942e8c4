# Rate-estimator slice, signed off where it stands in the top's testbench
include = "signoff/fre_slice.limits.toml"
design = "designs/fre_slice.json"

[files]
synth = "build/fre_slice/synth.v"
def = "build/fre_slice/6_final.def"
gds = "build/fre_slice/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/fre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_slice_shift.sdc"]

# The slice's own port budgets against the spine (Floorplan and clocking, Port budgets).
# scan_en has none: the SDC bounds it by half the shift period.
[[timing.port]]
name = ["*"]
input_ns = [0.020, 0.400]
output_ns = [-0.030, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "test pin, held constant by the tester outside scan shift and tied low in the system; the SDC bounds it as an asynchronous input"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, ten chains on clk from scan_in to scan_out"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no asynchronous reset to bypass and its clock gates open on scan_en, so the port only keeps the slice's pins equal to the top's test interface"

# The abstracts that the top is built and signed off with, kept by make slice-abstracts
[[rebuilt]]
committed = "views/fre_slice/fre_slice.lef"
built = "build/fre_slice/views/fre_slice.lef"

[[rebuilt]]
committed = "views/fre_slice/fre_slice_SS.lib"
built = "build/fre_slice/views/fre_slice_SS.lib"

[[rebuilt]]
committed = "views/fre_slice/fre_slice_FF.lib"
built = "build/fre_slice/views/fre_slice_FF.lib"

[[rebuilt]]
committed = "views/fre_slice/fre_slice_TT.lib"
built = "build/fre_slice/views/fre_slice_TT.lib"

# Design review findings, each planted back into the slice's RTL
[[fault]]
patch = "tests/faults/hist_first_only.patch"
fails = "bench:run/test=waterfill"

[[fault]]
patch = "tests/faults/tag_not_forwarded.patch"
fails = "bench:run/test=same_flow"

[[fault]]
patch = "tests/faults/count_clamp_8_flows.patch"
fails = "bench:run/test=waterfill"

[[fault]]
patch = "tests/faults/count_fraction_8.patch"
fails = "bench:run/test=waterfill"
release = true

[[fault]]
patch = "tests/faults/stamp_wrap_unaged.patch"
command = "bash tests/unit/ager/run.sh"
says = "AGER FAIL sweep"
release = true

[[fault]]
patch = "tests/faults/time_from_descriptors.patch"
command = "bash tests/unit/ager/run.sh"
says = "AGER FAIL wrap"
release = true

[[fault]]
patch = "tests/faults/gated_reset_hist.patch"
fails = "bench:run/test=reset_core"
release = true

[[fault]]
patch = "tests/faults/recip_same_parity.patch"
fails = "bench:run/test=workload"
release = true

[[fault]]
patch = "tests/faults/rate_wrap.patch"
fails = "bench:run/test=config"
release = true

[[fault]]
patch = "tests/faults/lfsr_one_step.patch"
fails = "bench:run/test=workload"
release = true

[[fault]]
patch = "tests/faults/fifo_depth_4.patch"
fails = "bench:run/test=workload"
release = true
