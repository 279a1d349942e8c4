# Slice placement: global placement, spare cells, scan chains by location, repair, legal placement
set start_db 2_floorplan.odb
source flow/slice/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
set block [ord::get_db_block]

global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# Spare cells on a 20 um grid, and one more group at each lane's issue logic and in-flight
# table and at the histogram
source flow/common/spares.tcl
spare_groups $block $build/spares.txt [dict create pitch {20.0 20.0} origin {10.0 10.0} min_registers 8 \
  type slice regions {} clocks {} excluded {} scan_enable scan_en \
  extra {g_lane*0*u_lane.u_issue.* g_lane*1*u_lane.u_issue.* g_lane*0*u_lane.u_inflight.* g_lane*1*u_lane.u_inflight.* u_hist.*}]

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
