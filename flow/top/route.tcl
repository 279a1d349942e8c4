# Top detailed route
set start_db 5_1_grt.odb
set slice_budgets 1
source flow/top/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Detailed route
detailed_route -output_drc $build/5_2_route_drc.rpt -verbose 1
check_antennas
write_db $build/5_2_route.odb
write_def $build/5_2_route.def
