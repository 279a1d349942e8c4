# Top global route on M2 to M7, and repair on its wires
set start_db 4_cts.odb
set corners {SS FF}
set slice_budgets 1
source flow/top/setup.tcl
global_route_settings
source flow/common/report.tcl
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
if {[info exists ::env(ESTIMATES)] && $::env(ESTIMATES) ne ""} { source $::env(ESTIMATES) }
set ::clock_tree_built 1
read_sdc $sdc_file

# Global route
global_route -congestion_iterations 100 -congestion_report_file $build/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 4
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ASAP7 has no antenna rules, so this reports nothing to repair
check_antennas

estimate_parasitics -global_routing
report_stage 5_1_grt
write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def

