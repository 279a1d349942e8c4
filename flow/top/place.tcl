# Top placement: global placement, scan chains by location, repair, legal placement
set start_db 2_floorplan.odb
set slice_budgets 1
source flow/top/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
set block [ord::get_db_block]

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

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
