# Rate-estimator top level after ECO 1 (registered AHB response): the same limits as the top.
kind = "block"
kit = "asap7"
cells = 64000                       # twice the 32,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% rail budget; each slice holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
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

[[timing.port]]
name = ["p*_desc_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["p*_dec_*"]
modes = ["func"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[goal]]
figure = "bench_slice_mpps"         # lowest slice's accepted descriptors per microsecond, uniform hashing
min = 1190

[[goal]]
figure = "bench_max_latency_cycles" # longest descriptor-to-decision latency without contention
max = 40

[[goal]]
figure = "die_area_um2"             # top floorplan fixed at RTL freeze: 325.296 x 479.52 um
max = 156000
