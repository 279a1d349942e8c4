# Slack at every port of the top, one side, mode and corner a session: SIDE=model times the timing
# model as one cell of a wrapper, SIDE=flat the routed top with its parasitics and the slices'
# views. Both read the same mode's constraints and write PORT lines to REPORT.
source flow/common/libraries.tcl
source scripts/parasitic_gaps.tcl
set_thread_count $::env(THREADS)
set side $::env(SIDE)

read_technology
foreach file [corner_libraries $corner] {
  read_liberty $file
}
if {$side eq "model"} {
  read_lef $::env(MODEL_LEF)
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design fre_top_model
} elseif {$side eq "flat"} {
  read_lef $::env(SLICE_LEF)
  read_liberty $::env(SLICE_LIB)
  read_db $::env(TOP_DB)
} else {
  error "model_ports: SIDE must be model or flat, not '$side'"
}

# Port delays count from the clock at its port on both sides, since the model has no registers
# whose mean arrival the constraints could pick
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set unannotated 0
if {$side eq "flat"} {
  read_spef $::env(SPEF)

  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  lassign [parasitic_gaps $annotation] unannotated unloaded
}

report_checks -path_delay max -group_path_count 2 -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1

set channel [open $::env(REPORT) w]
puts $channel "side $side mode $::env(MODE) corner $corner sdc $::env(SDC) unannotated $unannotated"
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
  set object [get_ports $port]
  puts $channel [format "PORT %s input %s %s" $port [get_property $object slack_max] [get_property $object slack_min]]
}
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  set object [get_ports $port]
  puts $channel [format "PORT %s output %s %s" $port [get_property $object slack_max] [get_property $object slack_min]]
}
puts $channel "end"
close $channel
