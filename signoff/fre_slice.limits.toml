# Rate-estimator slice (hardened partition, four instances).
kind = "block"
kit = "asap7"
cells = 144000                      # twice the 72,000-cell estimate

[limits]
ir_drop_pct = 1.0                   # the slice's share of the 3% rail budget; the top holds 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 1.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.008, 0.022]

[[goal]]
figure = "bench_slice_mpps"         # lowest slice's accepted descriptors per microsecond, uniform hashing
min = 1190

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 139.536 x 209.52 um from 62% utilization
max = 29240
