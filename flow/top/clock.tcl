# Top clock trees: clk down the spine to the slices and the top's registers, hclk in the strip
set start_db 3_place.odb
set corners {SS FF}
source flow/top/setup.tcl
source flow/common/report.tcl

# Clock wires are estimated on M5, where the trees are routed
set_wire_rc -clock -layer M5

# Trees
# The slice clock pins are sinks with the insertion delay of their views, so the tree reaches
# them that much earlier than the top's own registers and both ends of a spine path line up.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $clock_buffers -no_inverters \
  -max_skew 20 -sink_clustering_size 24 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]

# Port budgets now count from the mean arrival of the trees
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency

# Repair at both corners
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 4
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
write_db $build/4_cts.odb
write_def $build/4_cts.def
