# Top placement: global placement, spare cells, scan chains by location, repair, legal placement
set start_db 2_floorplan.odb
set slice_budgets 1
source flow/top/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
set block [ord::get_db_block]

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Spare cells
# The grid's columns fall 11.5 um inside either edge of the spine, clear of the trunk's track
# down its centre line and of the clk pin's run to it. The channel between the north and south
# slices takes no group.
source flow/common/spares.tcl
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set centerline [expr {$width / 2}]
set spine_west $width
set spine_east 0.0
set channel_south $height
set channel_north 0.0
set strip_top $height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fre_slice"} continue
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
  if {$x1 <= $centerline} { set spine_west [expr {min($spine_west, $x1)}] } else { set spine_east [expr {max($spine_east, $x0)}] }
  if {$y0 > $height / 2} { set channel_north [expr {max($channel_north, $y0)}] } else { set channel_south [expr {min($channel_south, $y1)}] }
  set strip_top [expr {min($strip_top, $y0)}]
}
set excluded [list \
  [list 0.0 $channel_south $spine_west $channel_north] \
  [list $spine_east $channel_south $width $channel_north] \
  [list [expr {$centerline - 4.0}] $strip_top [expr {$centerline + 4.0}] $height] \
  [list $spine_west [expr {$height - 12.0}] [expr {$centerline + 4.0}] $height]]
set column_x [expr {$spine_west + 11.5}]
spare_groups $block $build/spares.txt [dict create pitch {23.0 35.0} \
  origin [list [expr {fmod($column_x, 23.0)}] 17.5] min_registers 1 \
  type {top_a top_b} regions {ahb_region ahb waterfill_region {top_a top_b}} clocks {hclk ahb} \
  excluded $excluded scan_enable scan_en \
  extra {u_ahb.u_regs.* u_ahb.u_core.* u_waterfill.*}]

# Chains 0 to 39 run inside the slices; the top has five on clk and one on hclk
set core_ports {}
for {set chain 40} {$chain < 45} {incr chain} {
  lappend core_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan_stitch $block clk $core_ports
scan_stitch $block hclk {{scan_in[45] scan_out[45]}}

# Each slice's ten chains go straight to their own ports
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fre_slice"} continue
  regexp {u_slice([0-3])$} [$inst getName] -> port
  for {set chain 0} {$chain < 10} {incr chain} {
    set output [$inst findITerm "scan_out\[$chain\]"]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
      $output connect $net
    }
    scan_port_connect $block "scan_out\[[expr {10 * $port + $chain}]\]" $net
  }
}

# A buffer at every port keeps pin loads and drives alike in all copies and contexts
buffer_ports

# Later repair must not take these buffers out again: once it had hresetn drive a synchronizer
# flop straight from the pin, which sign-off's port buffer check fails
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in {clk hclk}} continue
  set_dont_touch [get_nets $name]
}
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
