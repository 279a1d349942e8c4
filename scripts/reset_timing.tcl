# Registers behind the functional outputs whose data pin a reset reaches from an input through
# a flop's asynchronous clear or preset, so that its assertion is not timed to their clock
# Run in the router: NETLIST, DESIGN, SDC, PORTS and SKIP (output port patterns judged and left
# out), HELD_LOW (ports held at 0 beside the constraints), SLICE_LEF and SLICE_LIB where the
# netlist holds slices
source flow/common/libraries.tcl

proc setting {name} {
  return [expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}]
}

# Inputs
set netlist [setting NETLIST]
set design [setting DESIGN]
set sdc [setting SDC]
set slice_lef [setting SLICE_LEF]
set slice_lib [setting SLICE_LIB]
if {$netlist eq "" || $design eq "" || $sdc eq ""} {
  error "reset_timing: NETLIST, DESIGN and SDC must all be given"
}
set libraries [corner_libraries $corner]
set inputs [concat $netlist $sdc $libraries]
if {$slice_lef ne "" || $slice_lib ne ""} {
  lappend inputs $slice_lef $slice_lib
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    error "reset_timing: '$file' is missing or empty"
  }
}

# Design
read_technology
foreach file $libraries {
  read_liberty $file
}
if {$slice_lef ne ""} {
  read_lef $slice_lef
  read_liberty $slice_lib
}
read_verilog $netlist
link_design $design

# An instance without a timing model would hide every path through it
set cells [get_cells *]
if {[llength $cells] == 0} {
  error "reset_timing: $netlist holds no instance of $design"
}
foreach cell $cells {
  if {[get_property $cell liberty_cell] eq ""} {
    error "reset_timing: [get_full_name $cell] ([get_property $cell ref_name]) has no timing model"
  }
}

# Functional mode
read_sdc $sdc
set held_low [setting HELD_LOW]
foreach port $held_low {
  if {[llength [get_ports -quiet $port]] != 1} {
    error "reset_timing: no single port $port to hold low"
  }
  set_case_analysis 0 [get_ports $port]
}

# The timer walks no path through a set or clear arc unless told to, and that arc is exactly
# the assertion that we look for
set ::sta_preset_clear_arcs_enabled 1

set problems {}

# Ports judged and left out
proc output_ports {patterns kind} {
  set found {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "reset_timing: $kind pattern '$pattern' matches no port"
    }
    foreach port $ports {
      if {[get_property $port direction] ne "output"} {
        error "reset_timing: $kind port [get_full_name $port] is no output"
      }
      dict set found [get_full_name $port] $port
    }
  }
  return $found
}

set judged [output_ports [setting PORTS] judged]
set skipped [output_ports [setting SKIP] "left out"]
if {[dict size $judged] == 0} {
  error "reset_timing: no port to judge (PORTS is empty)"
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![dict exists $judged $name] && ![dict exists $skipped $name]} {
    lappend problems "output port $name is neither judged nor left out"
  }
}

puts "reset timing of $design in $netlist"
puts "constraints $sdc, held low: [expr {[llength $held_low] ? $held_low : {none}}], corner $corner"
puts "ports judged [dict size $judged], left out [dict size $skipped]"

# Registers behind each port
set registers {}
dict for {name port} $judged {
  set register_count 0
  set input_names {}
  set constant_count 0
  foreach pin [get_fanin -to $port -startpoints_only] {
    set pin_name [get_full_name $pin]
    if {$pin_name eq $name} continue
    if {[get_property $pin is_port]} {
      lappend input_names $pin_name
      continue
    }
    set cell [get_property $pin instance]
    set cell_name [get_full_name $cell]
    if {[get_property $pin is_register_clock] && [get_property $cell is_macro]} {
      lappend problems "port $name is driven from inside macro $cell_name, which this netlist does not show"
    } elseif {[get_property $pin is_register_clock]} {
      dict lappend registers $cell_name $name
      incr register_count
    } elseif {[llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] == 0} {
      incr constant_count
    } else {
      lappend problems "port $name starts at $pin_name, which is neither an input nor a register clock"
    }
  }
  if {$register_count + [llength $input_names] + $constant_count == 0} {
    lappend problems "port $name has no driver in this mode"
  }
  set line "port $name registers $register_count"
  if {[llength $input_names]} {
    append line " inputs [join $input_names {, }]"
  }
  if {$constant_count} {
    append line " constants $constant_count"
  }
  puts $line
}

# Their data pins and clocks
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] $pin
}
set register_pins {}
set clocks {}
foreach cell_name [dict keys $registers] {
  foreach pin [get_pins -of_objects [get_cells $cell_name]] {
    if {[dict exists $data_pins [get_full_name $pin]]} {
      dict lappend register_pins $cell_name $pin
    }
    if {[get_property $pin is_register_clock]} {
      dict set clocks $cell_name [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    }
  }
  if {![dict exists $register_pins $cell_name]} {
    lappend problems "register $cell_name has no data pin"
  }
  if {![dict exists $clocks $cell_name] || [dict get $clocks $cell_name] eq ""} {
    lappend problems "register $cell_name has no clock in this mode"
    dict set clocks $cell_name none
  }
}
set endpoints [concat {*}[dict values $register_pins]]

# Flops that an input clears or presets, and the port registers whose data they reach
set async_pins [all_registers -async_pins]
set raw_flops {}
foreach pin $async_pins {
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {[get_property $start is_port]} {
      dict set raw_flops [get_full_name [get_property $pin instance]] 1
    }
  }
}
set behind {}
dict for {cell_name pins} $register_pins {
  foreach pin [get_fanin -to $pins] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set driver [get_full_name [get_property $pin instance]]
    if {[dict exists $raw_flops $driver]} {
      dict set behind $cell_name $driver
      break
    }
  }
}
puts "port registers [dict size $registers] with [llength $endpoints] data pins,\
  flops cleared or preset from an input [dict size $raw_flops]"

# Timing paths from an input through an asynchronous pin to those data pins, constrained or not
set reached {}
if {[llength $async_pins] && [llength $endpoints]} {
  set ends [find_timing_paths -from [all_inputs] -through $async_pins -to $endpoints -unconstrained \
    -path_delay max -group_path_count [llength $endpoints] -endpoint_path_count 1]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    set cell_name [get_full_name [get_property $endpoint instance]]
    if {![dict exists $registers $cell_name]} {
      lappend problems "a path ends at [get_full_name $endpoint], which is no port register"
      continue
    }
    if {![dict exists $reached $cell_name]} {
      set points [lmap point [get_property $end points] {get_full_name [get_property $point pin]}]
      dict set reached $cell_name [join $points " > "]
    }
  }
}

# An exception on the reset can hide its path from the timer, but not from the netlist
dict for {cell_name driver} $behind {
  if {![dict exists $reached $cell_name]} {
    lappend problems "register $cell_name takes data from $driver, which an input clears or presets,\
      but the timer finds no path through it"
  }
}

# Findings
foreach cell_name [lsort -dictionary [dict keys $reached]] {
  set ports [dict get $registers $cell_name]
  set shown [join [lrange $ports 0 3] ", "]
  if {[llength $ports] > 4} {
    append shown " and [expr {[llength $ports] - 4}] more"
  }
  puts "FAIL register $cell_name on [join [dict get $clocks $cell_name] {, }] behind $shown"
  puts "  path [dict get $reached $cell_name]"
}
foreach problem $problems {
  puts "FAIL $problem"
}

set verdict [expr {[dict size $reached] + [llength $problems] ? "FAIL" : "PASS"}]
puts "RESET TIMING $verdict: [dict size $judged] ports, [dict size $registers] port registers,\
  [dict size $reached] reached through an asynchronous clear or preset, [llength $problems] not analysed"
if {$verdict ne "PASS"} {
  exit 1
}
