# Slice clock tree: register tree, SRAM clock pins hung ahead of their drivers, repair at both corners
set start_db 3_place.odb
set corners {SS FF}
source flow/slice/setup.tcl
source flow/common/report.tcl
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Mean rising arrival of clk at a pin, at the slow corner
proc clock_arrival {pin_name} {
  with_output_to_variable text { report_arrival -scene SS -digits 3 $pin_name }
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Registers whose outputs reach an SRAM input pin through logic alone
proc input_registers {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} { return $found }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set inst [$other getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend found {*}[input_registers $input [expr {$depth - 1}]] }
    }
  }
  return [lsort -unique $found]
}

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own and clock them far from the
# registers that drive them, so they are left out now and hung on the register tree below.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set clock_pin [$inst findITerm clk]
  set root_net [$clock_pin getNet]
  $clock_pin disconnect
  lappend srams $inst
}
puts "clock: [llength $srams] SRAM clock pins taken off [$root_net getName]"

# Register tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $clock_buffers -no_inverters \
  -max_skew 20 -sink_clustering_size 24 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of the ungated tree, reached from the root through buffers alone
set tree_nets [list $root_net]
set frontier [list $root_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
    }
  }
  lappend tree_nets {*}$next
  set frontier $next
}

# Arrival at the driver of each tree net, with its place
set taps {}
foreach net $tree_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set arrival [clock_arrival [$inst getName]/Y]
  if {$arrival eq ""} continue
  lassign [$inst getLocation] x y
  lappend taps [list $net $arrival $x $y]
}
puts "clock: [llength $taps] nets on the ungated tree"

# SRAM clock pins on the register tree
# Each macro needs 50 ps of hold on every input, so its clock pin is driven by a buffer of its
# own on the tree net that brings it about 40 ps before the mean clock of the registers that
# drive those inputs. The buffer keeps the macro's 25 fF clock pin off the leaf nets. The
# macro's own read path gains the same 40 ps.
set lead 40.0
set reach [ord::microns_to_dbu 80.0]
set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set hung {}
foreach inst $srams {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend drivers {*}[input_registers $iterm 6]
    }
  }
  set times {}
  foreach register [lsort -unique $drivers] {
    set arrival [clock_arrival [$register getName]/CLK]
    if {$arrival ne ""} { lappend times $arrival }
  }
  if {![llength $times]} { error "clock: no clocked driver of [$inst getName]" }
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $lead}]

  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] - pin_x pin_y
  set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block $sram_buffer ${name}_buffer]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  lappend hung [list $inst $buffer $target [llength $times] $pin_x $pin_y]
}
detailed_placement

# Tree net for each SRAM buffer, chosen again once the buffer's own delay is seen
set error_of {}
for {set round 0} {$round < 3} {incr round} {
  foreach entry $hung {
    lassign $entry inst buffer target count pin_x pin_y
    set input [$buffer findITerm A]
    set wanted $target
    if {[dict exists $error_of $inst]} { set wanted [expr {$target - [dict get $error_of $inst]}] }
    set best ""
    foreach tap $taps {
      lassign $tap net arrival x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
      set cost [expr {abs($arrival - $wanted)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival] }
    }
    if {$best eq ""} { error "clock: no tree net within reach of [$inst getName]" }
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [lindex $best 1]
    dict set tap_of $inst [lindex $best 2]
  }
  estimate_parasitics -placement
  foreach entry $hung {
    lassign $entry inst buffer target
    set arrival [clock_arrival [$inst getName]/clk]
    dict set error_of $inst [expr {$arrival - [dict get $tap_of $inst]}]
  }
}

# Offsets as built
foreach entry $hung {
  lassign $entry inst buffer target count
  set arrival [clock_arrival [$inst getName]/clk]
  puts [format "clock: %s at %.1f ps, %.1f ps ahead of its %d input registers" \
    [$inst getName] $arrival [expr {$target + $lead - $arrival}] $count]
}

# Port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair at both corners
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 4
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
write_db $build/4_cts.odb
write_def $build/4_cts.def
