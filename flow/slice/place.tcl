# Slice placement: global placement, scan chains by location, repair, legal placement
set start_db 2_floorplan.odb
source flow/slice/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
set block [ord::get_db_block]

global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# Ten chains on clk, about equal in length
set ports {}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan_stitch $block clk $ports

# A buffer at every port keeps pin loads and drives alike in all copies and contexts
buffer_ports
estimate_parasitics -placement
repair_design -max_wire_length 80
detailed_placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
write_db $build/3_place.odb
write_def $build/3_place.def
