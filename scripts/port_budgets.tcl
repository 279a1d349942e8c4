# The slice's port budgets as the top meets them at each of the four slices, one corner and
# mode a session
# Run in the router: BUILD (the top), SLICE_VIEWS, CORNER, PORT_BUDGET_MODE (func or shift) and
# REPORT; PORT_BUDGET_INPUT_MAX, _INPUT_MIN, _OUTPUT_MAX or _OUTPUT_MIN replace a budget of the
# slice's constraints
source flow/common/libraries.tcl
source flow/common/clocks.tcl
set build $::env(BUILD)
set views $::env(SLICE_VIEWS)

# Mode and the pins it judges
# The test pins carry data only in the scan shift, so they are judged against the shift period
# there, and every other pin against the functional one.
set mode [expr {[info exists ::env(PORT_BUDGET_MODE)] ? $::env(PORT_BUDGET_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "port_budgets: PORT_BUDGET_MODE must be func or shift, not '$mode'"
}
set top_sdc constraints/fre_top_$mode.sdc
set test_pins {scan_in scan_out test_mode}
set selection [expr {$mode eq "shift" ? "only" : "all but"}]
proc judged {pin} {
  set base [regsub {\[[0-9]+\]$} $pin ""]
  set test [expr {$base in $::test_pins}]
  return [expr {$::mode eq "shift" ? $test : !$test}]
}

# Budgets
set slice_sdc constraints/fre_slice.sdc
set channel [open $slice_sdc]
set sdc_text [read $channel]
close $channel
set budgets {}
foreach {key command side} {input_max set_input_delay max input_min set_input_delay min \
                            output_max set_output_delay max output_min set_output_delay min} {
  set pattern "$command \\{\\*\\}\\\$spine -$side (-?\[0-9.\]+) "
  set found [regexp -all -inline -line $pattern $sdc_text]
  if {[llength $found] != 2} {
    error "port_budgets: expected one '$command -$side' spine budget in $slice_sdc, found [expr {[llength $found] / 2}]"
  }
  set override PORT_BUDGET_[string toupper $key]
  if {[info exists ::env($override)]} {
    dict set budgets $key [list $::env($override) $override]
  } else {
    dict set budgets $key [list [lindex $found 1] $slice_sdc]
  }
}
proc budget {key} { return [lindex [dict get $::budgets $key] 0] }

# Design, parasitics and the top's own constraints
read_technology
read_lef $views/fre_slice.lef
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_liberty $views/fre_slice_$corner.lib
read_db $build/6_final.odb

# The constraints pick the mean clock arrival when they are read, so they come after the
# parasitics, which are read again for the loads that the constraints set
set ::clock_tree_built 1
read_spef $build/6_final.spef
read_sdc $top_sdc
read_spef $build/6_final.spef
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
set tree_tables [slice_tree_tables $views/fre_slice_$corner.lib]

# Times at a pin by clock edge: {clock edge} to {rise_min rise_max fall_min fall_max}, with
# {none -} for an unclocked arrival, or {} where a line is not understood
proc pin_times {command pin_name} {
  with_output_to_variable text { $command -digits 3 $pin_name }
  set times {}
  foreach line [split [string trim $text] "\n"] {
    set line [string trim $line]
    if {![regexp {^(?:\((\S+) ([v^])\) )?r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge a b c d]} {
      return {}
    }
    if {$clock eq ""} { lassign {none -} clock edge }
    dict set times [list $clock $edge] [list $a $b $c $d]
  }
  return $times
}

proc numeric {values} {
  foreach value $values {
    if {![string is double -strict $value]} { return 0 }
  }
  return 1
}

proc tie_cell {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^TIE(HI|LO)} [$master getName]]} { return [$master getName] }
  }
  return ""
}

# A pin held by the mode's case analysis has no arrival at all, only a value
proc constant_value {pin_name} {
  with_output_to_variable text { report_constant [get_pins $pin_name] }
  if {[regexp {^\S+ ([01])$} [string trim $text] -> value]} { return $value }
  return ""
}

# Margins
set report [open $::env(REPORT) w]
puts $report "port budgets of fre_slice in fre_top at $corner in mode $mode, routed and extracted, propagated clocks"
puts $report "constraints $top_sdc"
puts $report [format "period %.3f" $period]
foreach key [dict keys $budgets] {
  puts $report "budget $key [budget $key] from [lindex [dict get $budgets $key] 1]"
}
puts $report "skip clk scan_en"
puts $report "judge $selection $test_pins"

set block [ord::get_db_block]
set slice_count 0
set pin_count 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "fre_slice"} continue
  set name [$slice getName]
  incr slice_count

  # Reference: the mean clock arrival at the slice's registers, pin plus the view's tree
  set clock_times [pin_times report_arrival $name/clk]
  if {![dict exists $clock_times {clk ^}] || ![numeric [lrange [dict get $clock_times {clk ^}] 0 1]]} {
    error "port_budgets: no rising clk arrival at $name/clk"
  }
  lassign [dict get $clock_times {clk ^}] early late
  set slew [get_property [get_pins $name/clk] slew_max_rise]
  set tree [slice_insertion $tree_tables $slew]
  set reference [expr {($early + $late) / 2 + $tree}]
  puts $report [format "slice %s %s clock_pin %.3f %.3f slew %.3f tree %.3f reference %.3f" \
    $name [$slice getOrient] $early $late $slew $tree $reference]

  foreach iterm [$slice getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND} || $pin in {clk scan_en} || ![judged $pin]} continue
    incr pin_count
    set direction [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}]
    set prefix "pin $name $pin $direction"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts $report "$prefix open"
      continue
    }
    if {$direction eq "input" && [set tie [tie_cell $net]] ne ""} {
      puts $report "$prefix tied $tie"
      continue
    }
    if {$direction eq "output" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts $report "$prefix unloaded"
      continue
    }

    if {$direction eq "input" && [set value [constant_value $name/$pin]] ne ""} {
      puts $report "$prefix constant $value"
      continue
    }

    if {$direction eq "input"} {
      set times [pin_times report_arrival $name/$pin]
    } else {
      set times [pin_times report_required $name/$pin]
    }
    if {[dict keys $times] eq {{clk ^}} && [numeric [dict get $times {clk ^}]]} {
      lassign [dict get $times {clk ^}] rise_min rise_max fall_min fall_max
      if {$direction eq "input"} {
        set low [expr {min($rise_min, $fall_min)}]
        set high [expr {max($rise_max, $fall_max)}]
        set setup [expr {$reference + [budget input_max] - $high}]
        set hold [expr {$low - $reference - [budget input_min]}]
        puts $report [format "%s timed late %.3f early %.3f setup %.3f hold %.3f" $prefix $high $low $setup $hold]
      } else {
        set required_max [expr {min($rise_max, $fall_max)}]
        set required_min [expr {max($rise_min, $fall_min)}]
        set setup [expr {$required_max - ($reference + $period - [budget output_max])}]
        set hold [expr {$reference - [budget output_min] - $required_min}]
        puts $report [format "%s timed required_max %.3f required_min %.3f setup %.3f hold %.3f" \
          $prefix $required_max $required_min $setup $hold]
      }
    } elseif {$direction eq "input" && [dict keys $times] eq {{none -}} && [numeric [lindex [dict get $times {none -}] 1]]} {
      lassign [dict get $times {none -}] rise_min rise_max fall_min fall_max
      set high [expr {[string is double -strict $fall_max] ? max($rise_max, $fall_max) : $rise_max}]
      puts $report [format "%s static late %.3f" $prefix $high]
    } else {
      puts $report "$prefix unknown [list $times]"
    }
  }
}
puts $report "end slices $slice_count pins $pin_count"
close $report
puts "port_budgets: $slice_count slices, $pin_count pins at $corner in mode $mode written to $::env(REPORT)"
