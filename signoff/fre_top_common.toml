# Settings that every configuration of the top shares: its macros, modes, scan port delays,
# crossings, inserted scan, and the write bits that no register reads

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
names = ["hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field reaches above bit 24 (CAPACITY is bits 24 to 0), and unused write bits are ignored"
