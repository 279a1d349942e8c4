# Clock arrival at every register of one clock on a routed top, at SS on extracted wires, and
# the reference register that the constraints' port delays name (the one nearest the mean).
# Run in the router: BUILD, SLICE_VIEWS, CLOCK, OUT (one line a register: name, early, late in ps)
source flow/common/libraries.tcl
source scripts/arrivals.tcl
set build $::env(BUILD)
set clock $::env(CLOCK)
set corner SS

read_technology
read_lef $::env(SLICE_VIEWS)/fre_slice.lef
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_liberty $::env(SLICE_VIEWS)/fre_slice_$corner.lib
read_db $build/6_final.odb
set ::clock_tree_built 1
read_spef $build/6_final.spef
read_sdc constraints/fre_top_func.sdc

# The constraints keep their picks in core (clk) and bus (hclk), made as they are read
set picks [dict create clk $::core hclk $::bus]
if {![dict exists $picks $clock]} {
  error "clock_arrivals: the constraints have no clock $clock"
}
set words [dict get $picks $clock]
if {[lindex $words end-1] ne "-reference_pin"} {
  error "clock_arrivals: the constraints name no reference register for $clock"
}
set reference [lindex $words end]

set count 0
set file [open $::env(OUT) w]
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [rising_arrival [get_full_name $pin] 3 $clock]
  if {$arrival ne ""} {
    puts $file "[get_name [$pin instance]] [lindex $arrival 1] [lindex $arrival 2]"
    incr count
  }
}
if {$count == 0} {
  close $file
  error "clock_arrivals: no register on $clock"
}
puts $file "# mean [format %.3f [mean_clock_arrival $clock]] reference [get_full_name $reference]"
close $file
puts "clock_arrivals: $count registers on $clock"
