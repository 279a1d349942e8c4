# Top clock trees: a trunk of our own down the spine to the four slice clock pins, leaf trees
# for the top's registers from the tree builder, hclk in the strip
set start_db 3_place.odb
set corners {SS FF}
set slice_budgets 1
source flow/top/setup.tcl
source flow/common/report.tcl
source flow/common/clocks.tcl
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the trees are routed, unless the tool layer's hook
# makes the estimates foretell extraction: the trunk's delay is set from them
set_wire_rc -clock -layer M5
if {[info exists ::env(ESTIMATES)] && $::env(ESTIMATES) ne ""} { source $::env(ESTIMATES) }

# Mean rising arrival of clk at a pin, at one corner
proc clock_arrival {pin_name corner_name} {
  with_output_to_variable text { report_arrival -scene $corner_name -digits 3 $pin_name }
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock: no arrival of clk at $pin_name ($corner_name)"
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Slice clock pins off the tree
# The tree builder is left with the top's own registers and clock gates; the slices get the
# trunk below, whose delay is set from their views.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fre_slice"} continue
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  $clock_pin disconnect
  lappend slices $inst
}
if {[llength $slices] != 4} { error "clock: [llength $slices] slices, expected 4" }
puts "clock: 4 slice clock pins taken off [$clock_net getName]"

# Leaf trees for the top's registers
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $clock_buffers -no_inverters \
  -max_skew 20 -sink_clustering_size 24 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Where the slices' registers must be clocked: with the top's registers at the other end of
# the spine paths, so the slice pin is due as much earlier than them as the slice's own tree
# takes, read from its view at each corner.
set spine [spine_registers $block]
if {![llength $spine]} { error "clock: no spine registers found" }
puts "clock: [llength $spine] spine registers"
foreach corner_name $corners {
  set tree_tables($corner_name) [slice_tree_tables $slice_views/fre_slice_$corner_name.lib]
}

# Clock arrival at each slice's registers less the spine registers' mean, by the pin's
# arrival and slew and the slice view's tree at that slew
proc slice_offsets {corner_name} {
  set times {}
  foreach inst $::spine { lappend times [clock_arrival [$inst getName]/CLK $corner_name] }
  set spine_mean [mean $times]
  set offsets {}
  foreach inst $::slices {
    set pin [$inst getName]/clk
    with_output_to_variable text { report_slews -scene $corner_name $pin }
    if {![regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew]} { error "clock: no slew at $pin ($corner_name)" }
    set insertion [slice_insertion $::tree_tables($corner_name) $slew]
    lappend offsets [expr {[clock_arrival $pin $corner_name] + $insertion - $spine_mean}]
  }
  return $offsets
}

# Trunk
# It starts with a buffer beside the clk pin on the north edge, runs down the spine's centre
# line to the middle of the channel between the north and south slices, and splits there into
# a north and a south branch of equal length. Each branch ends in a tap buffer at the height
# of its two slice clock pins, which lie opposite each other on the spine's edges, so all four
# pins see the same wire and the same number of stages. Repeaters stand at most 110 um apart.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set die [$block getDieArea]
set centerline [expr {([$die xMin] + [$die xMax]) / 2}]
set pin_y {}
foreach inst $slices {
  lassign [[$inst findITerm clk] getAvgXY] - x y
  dict set pin_y [$inst getName] $y
}
set north_y [tcl::mathfunc::max {*}[dict values $pin_y]]
set south_y [tcl::mathfunc::min {*}[dict values $pin_y]]
set split_y [expr {($north_y + $south_y) / 2}]
set clock_port [$block findBTerm clk]
lassign [$clock_port getFirstPinLocation] - port_x port_y
set step_max [ord::microns_to_dbu 110.0]
set trunk_insts {}
set trunk_nets {}

proc trunk_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_insts $inst
  lappend ::trunk_nets $net
  return $net
}

# Buffers from one point to another along a straight line, the last one at the end
proc trunk_line {prefix net x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil(double($length) / $::step_max)))}]
  for {set i 1} {$i <= $stages} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($stages)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($stages)}]
    set net [trunk_buffer ${prefix}_$i $::trunk_master $x $y $net]
  }
  return $net
}

set root_y [expr {$port_y - [ord::microns_to_dbu 5.0]}]
set net [trunk_buffer clk_trunk_root $trunk_master $port_x $root_y $clock_net]
set net [trunk_line clk_trunk_stem $net $centerline $root_y $centerline $split_y]
set split_net $net
set north_net [trunk_line clk_trunk_north $split_net $centerline $split_y $centerline $north_y]
set south_net [trunk_line clk_trunk_south $split_net $centerline $split_y $centerline $south_y]
foreach inst $slices {
  set net [expr {[dict get $pin_y [$inst getName]] == $north_y ? $north_net : $south_net}]
  [$inst findITerm clk] connect $net
}
puts "clock: trunk of [llength $trunk_insts] buffers from ([ord::dbu_to_microns $port_x], [ord::dbu_to_microns $root_y]) through the split at y [ord::dbu_to_microns $split_y] to taps at y [ord::dbu_to_microns $north_y] and [ord::dbu_to_microns $south_y]"

# The trunk's nets keep twice the usual spacing from other wires
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# The trunk's delay is judged on wires as the router will lay them: a global route with the
# settings of the global route stage, whose estimates the tree's leaves and the trunk both meet
# after detailed routing within a few picoseconds
global_route_settings
proc routed_estimate {} {
  detailed_placement
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
}

# Delay stages ahead of the root buffer bring the pins to the time they are due. The trunk's
# delay changes less from the slow to the fast corner than the top's tree less the slice's
# does, so no count of stages meets both corners at once: the error taken is the mean of the
# two. Each stage drives only the next one beside it, so it adds a small, even delay (about
# 16 ps on the mean of the corners, which the first round assumes). Each round measures, adds
# a stage if the pins are still early by more than half a stage, and stops once they are not.
proc pin_error {} {
  set errors {}
  foreach corner_name $::corners { lappend errors [mean [slice_offsets $corner_name]] }
  return [mean $errors]
}
set root_inst [lindex $trunk_insts 0]
set added 0
for {set round 0} {$round < 24} {incr round} {
  routed_estimate
  set early [expr {-[pin_error]}]
  if {$round > 0} { set stage_delay [expr {$last_early - $early}] } else { set stage_delay 16.0 }
  puts [format "clock: round %d, slice pins %.1f ps early (mean of the corners), last stage %.1f ps" $round $early $stage_delay]
  if {$early < $stage_delay / 2} break
  set last_early $early
  set root_input [$root_inst findITerm A]
  set feed [$root_input getNet]
  lassign [$root_inst getLocation] x y
  $root_input disconnect
  set stage_net [trunk_buffer clk_trunk_delay_$added $delay_master $x $y $feed]
  $root_input connect $stage_net
  assign_ndr -ndr clock_trunk -net [$stage_net getName]
  incr added
}
puts "clock: $added delay stages ahead of the trunk root"
foreach inst $trunk_insts { $inst setPlacementStatus FIRM }
foreach net $trunk_nets { set_dont_touch [get_nets [$net getName]] }
foreach corner_name $corners {
  puts [format "clock: %s slice registers against the spine registers: %s ps" $corner_name \
    [join [lmap offset [slice_offsets $corner_name] {format %+.1f $offset}] " "]]
}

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
