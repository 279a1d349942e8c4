# Clock arrival and skew at the port registers of one level, slices counted with their own trees
# Run in the router: BUILD, DESIGN (fre_slice or fre_top), CORNER, and SLICE_VIEWS at the top
source flow/common/libraries.tcl
source scripts/arrivals.tcl
set build $::env(BUILD)
set design $::env(DESIGN)

read_technology
if {$design eq "fre_top"} {
  read_lef $::env(SLICE_VIEWS)/fre_slice.lef
}
foreach file [corner_libraries $corner] {
  read_liberty $file
}
if {$design eq "fre_top"} {
  read_liberty $::env(SLICE_VIEWS)/fre_slice_$corner.lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
read_spef $build/6_final.spef
set block [ord::get_db_block]

# Insertion delay inside a slice, from the clock tree arcs of its view at the pin's slew
source flow/common/clocks.tcl
if {$design eq "fre_top"} {
  set tree_tables [slice_tree_tables $::env(SLICE_VIEWS)/fre_slice_$corner.lib]
}

proc clock_arrival {pin_name} {
  set arrival [rising_arrival $pin_name 3 {clk|hclk}]
  if {$arrival eq ""} {
    return ""
  }
  lassign $arrival clock early late
  return [list $clock [expr {($early + $late) / 2}]]
}

# Port registers: behind the level's own ports and, at the top, behind the slice pins
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(clk|hclk|scan_en|test_mode|rst_n|hresetn)$} $name]} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "loads" : "drivers"}]
  foreach inst [registers_near [$bterm getNet] $direction 4] { dict set groups ports [$inst getName] $inst }
}
if {$design eq "fre_top"} {
  foreach inst [spine_registers $block] { dict set groups spine [$inst getName] $inst }
}

# Arrivals
set report [open $build/port_clocks_$corner.txt w]
puts $report "$design at $corner, routed, clock arrival in ps at the port registers"
foreach group [dict keys $groups] {
  set times {}
  foreach {name inst} [dict get $groups $group] {
    set arrival [clock_arrival $name/CLK]
    if {$arrival ne "" && [lindex $arrival 0] eq "clk"} { lappend times [lindex $arrival 1] }
  }
  if {![llength $times]} continue
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%-24s %6d registers  mean %7.1f  min %7.1f  max %7.1f  spread %6.1f" \
    "$design $group" [llength $times] $mean $low $high [expr {$high - $low}]]
  dict set means $group $mean
}
if {$design eq "fre_top"} {
  set times {}
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "fre_slice"} continue
    set arrival [clock_arrival [$slice getName]/clk]
    set slew [get_property [get_pins [$slice getName]/clk] slew_max_rise]
    set internal [slice_insertion $tree_tables $slew]
    set at [expr {[lindex $arrival 1] + $internal}]
    lappend times $at
    puts $report [format "%-24s pin %7.1f  + tree %6.1f  = registers %7.1f  against the spine %+6.1f" \
      [$slice getName] [lindex $arrival 1] $internal $at [expr {$at - [dict get $means spine]}]]
  }
  puts $report [format "%-24s spread %6.1f" "slice registers" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
close $report
puts [exec cat $build/port_clocks_$corner.txt]
