# One port's worst setup and hold path, as flat timing reads it (SIDE=flat, the slices' netlists
# linked) or as the top's sign-off reads it (SIDE=top, the slices as their Liberty view)
source flow/common/libraries.tcl
source scripts/arrivals.tcl
set_thread_count $::env(THREADS)
set side $::env(SIDE)
set port $::env(PORT)

read_technology
foreach file [corner_libraries $corner] {
  read_liberty $file
}
if {$side eq "flat"} {
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier fre_top
} elseif {$side eq "top"} {
  read_lef $::env(SLICE_LEF)
  read_liberty $::env(SLICE_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design fre_top
} else {
  error "port_trace: SIDE must be flat or top, not '$side'"
}

# Reference registers
# The port delays count from the register nearest the mean clock arrival, which at_mean_arrival
# picks among the registers that the session sees, on the wires that it has read by then. Each
# side reads the parasitics in the order of the run it stands for: flat timing reads them after
# the constraints, sign-off before and after. The register that the constraints picked shows in
# the paths; the pick on extracted wires and the other side's pick are reported here as well.
proc reference_pin {clock} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "port_trace: no reference register on $clock"
  }
  return [get_full_name [lindex $words $index+1]]
}

proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  if {$::side eq "flat"} {
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      read_spef -path $slice $::env(SLICE_SPEF)
    }
  }
}

set ::clock_tree_built 1
if {$side eq "top"} {
  read_parasitics
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics
set extracted [lmap clock {clk hclk} {reference_pin $clock}]

set channel [open $::env(REPORT) w]
puts $channel "side $side corner $corner sdc $::env(SDC) port $port"
set parasitics [list $::env(TOP_SPEF)]
if {$side eq "flat"} {
  lappend parasitics "$::env(SLICE_SPEF) (each slice)"
}
puts $channel "parasitics [join $parasitics {, }]"

proc arrival_line {label pin_name} {
  set arrival [rising_arrival $pin_name 2]
  if {$arrival eq ""} {
    error "port_trace: no rising clock arrival at $pin_name"
  }
  lassign $arrival clock early late
  return "$label $clock $pin_name early $early late $late"
}

foreach pin_name $extracted {
  puts $channel [arrival_line extracted $pin_name]
}
foreach pin_name [split $::env(OTHER_REFERENCES) ,] {
  if {$pin_name ne "" && [llength [get_pins -quiet $pin_name]]} {
    puts $channel [arrival_line other $pin_name]
  }
}

# Worst paths
foreach {check delay} {setup max hold min} {
  foreach direction {-from -to} {
    with_output_to_variable text {
      report_checks $direction [get_ports $port] -path_delay $delay -format full_clock_expanded \
        -fields {input_pins} -digits 2
    }
    if {[string match "*slack*" $text]} {
      puts $channel "path $check"
      puts $channel $text
      puts $channel "end path"
    }
  }
}
puts $channel "end"
close $channel
