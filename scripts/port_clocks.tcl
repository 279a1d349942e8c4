# Clock arrival and skew at the port registers of one level, slices counted with their own trees
# Run in the router: BUILD, DESIGN (fre_slice or fre_top), CORNER, and SLICE_VIEWS at the top
source flow/common/libraries.tcl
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
set tree_tables {}
if {$design eq "fre_top"} {
  set text [read [open $::env(SLICE_VIEWS)/fre_slice_$corner.lib]]
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set arc_pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([0-9.,]+)"\)}]
    if {![regexp $arc_pattern $text -> template values]} {
      error "port_clocks: no $kind arc in the slice view"
    }
    set index_pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{\s*variable_1 : input_net_transition;\s*index_1\("([0-9.,]+)"\)}]
    if {![regexp $index_pattern $text -> slews]} {
      error "port_clocks: no slew index for $kind in the slice view"
    }
    dict set tree_tables $kind [list [split $slews ,] [split $values ,]]
  }
}

# Linear in the slew between the table's points, flat beyond its ends
proc tree_delay {table slew} {
  lassign $table slews values
  if {$slew <= [lindex $slews 0]} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set upper [lindex $slews $i]
    if {$slew <= $upper} {
      set lower [lindex $slews [expr {$i - 1}]]
      set share [expr {($slew - $lower) / ($upper - $lower)}]
      set low_value [lindex $values [expr {$i - 1}]]
      return [expr {$low_value + $share * ([lindex $values $i] - $low_value)}]
    }
  }
  return [lindex $values end]
}

proc clock_arrival {pin_name} {
  with_output_to_variable text { report_arrival -digits 3 $pin_name }
  if {[regexp {\((clk|hclk) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Y] eq "NULL"}]
}

# Registers within a few cells of a net, downstream (loads) or upstream (drivers)
proc registers_near {net direction depth} {
  set found {}
  if {$net eq "NULL" || $depth == 0} { return $found }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "loads" && ![$iterm isInputSignal]} continue
    if {$direction eq "drivers" && ![$iterm isOutputSignal]} continue
    if {[is_register $inst]} {
      lappend found $inst
      continue
    }
    if {[[$inst getMaster] isBlock]} continue
    foreach other [$inst getITerms] {
      if {$direction eq "loads" && [$other isOutputSignal]} {
        lappend found {*}[registers_near [$other getNet] loads [expr {$depth - 1}]]
      }
      if {$direction eq "drivers" && [$other isInputSignal] && [[$other getMTerm] getSigType] ne "CLOCK"} {
        lappend found {*}[registers_near [$other getNet] drivers [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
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
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "fre_slice"} continue
    foreach iterm [$slice getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(clk|scan_en|test_mode|VDD|VSS)$} $pin]} continue
      set direction [expr {[$iterm isInputSignal] ? "drivers" : "loads"}]
      foreach inst [registers_near [$iterm getNet] $direction 4] { dict set groups spine [$inst getName] $inst }
    }
  }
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
    "top $group" [llength $times] $mean $low $high [expr {$high - $low}]]
  dict set means $group $mean
}
if {$design eq "fre_top"} {
  set times {}
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "fre_slice"} continue
    set arrival [clock_arrival [$slice getName]/clk]
    set slew [get_property [get_pins [$slice getName]/clk] slew_max_rise]
    set internal [expr {([tree_delay [dict get $tree_tables min_clock_tree_path] $slew] + \
      [tree_delay [dict get $tree_tables max_clock_tree_path] $slew]) / 2}]
    set at [expr {[lindex $arrival 1] + $internal}]
    lappend times $at
    puts $report [format "%-24s pin %7.1f  + tree %6.1f  = registers %7.1f  against the spine %+6.1f" \
      [$slice getName] [lindex $arrival 1] $internal $at [expr {$at - [dict get $means spine]}]]
  }
  puts $report [format "%-24s spread %6.1f" "slice registers" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
close $report
puts [exec cat $build/port_clocks_$corner.txt]
