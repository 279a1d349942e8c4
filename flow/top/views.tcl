# Top views for integration: one corner's timing model a session, and the abstract once
source flow/common/libraries.tcl
set build $::env(BUILD)
set slice_views $::env(SLICE_VIEWS)
set views $::env(VIEWS)
set_thread_count $::env(THREADS)

read_technology
read_lef $slice_views/fre_slice.lef
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_liberty $slice_views/fre_slice_$corner.lib
read_db $build/6_final.odb

# The constraints pick the mean clock arrival on extracted wires, and the parasitics are read
# again after them for the loads that they set
set ::clock_tree_built 1
read_spef $build/6_final.spef
read_sdc constraints/fre_top_views.sdc
read_spef $build/6_final.spef

set model $views/fre_top_$corner.lib
write_timing_model -library_name fre_top_$corner -cell_name fre_top $model

# Early input loads
# The model lumps each input's wire and pins into one capacitance, and its arcs also hold the
# delay along that wire. A driver outside then reads a longer delay into the lump than into the
# routed wire, which makes early arrivals late and hold at the inputs optimistic (8 ps at SS on
# scan_in[1], whose wire is 22 fF). The early end of each input's range is set to its pins alone,
# which bounds that delay from below for any driver.
set file [open $model]
set text [read $file]
close $file
foreach port [all_inputs] {
  set name [get_full_name $port]
  set load 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell_port [$pin liberty_port]
    set load [expr {$load + min([$cell_port capacitance rise min], [$cell_port capacitance fall min])}]
  }
  set load [format %.6f [expr {$load * 1e15}]]
  set start [string first "pin(\"$name\") \{" $text]
  set end [string first "\n    \}" $text $start]
  set arcs [string first "timing()" $text $start]
  if {$arcs >= 0 && $arcs < $end} {
    set end $arcs
  }
  set head [string range $text $start $end]
  set count [regsub -all {(rise|fall)_capacitance_range \(([0-9.]+), } $head "\\1_capacitance_range ($load, " head]
  if {$start < 0 || $count != 2} {
    error "views: no rise and fall capacitance range for input $name in $model"
  }
  set text [string replace $text $start $end $head]
}
set file [open $model w]
puts -nonewline $file $text
close $file

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/fre_top_writer.lef
}
