# Flat timing of the top with all four slice copies, one mode and corner a session
source flow/common/libraries.tcl
source scripts/parasitic_gaps.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)

read_technology
foreach file [corner_libraries $corner] {
  read_liberty $file
}

# No slice abstract is read, so the slice's netlist links in place of its macro
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier fre_top

# The SDC places its port delays at the mean clock arrival, which needs the built trees
# A top without its tree yet is timed with ideal clocks, since its unbuffered clock net means nothing
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Every copy takes the one slice extraction; MY copies are mirrored, so their wires are the same
read_spef $::env(TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# Drivers without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
lassign [parasitic_gaps $annotation] unannotated unloaded

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -violators

# Paths from the AHB inputs to the response outputs, timed or not. Release 1.2 has none, since
# its response comes from registers.
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set responses [get_ports {hreadyout hresp}]
set response_paths [find_timing_paths -from $bus_inputs -to $responses -unconstrained -group_path_count 100 -sort_by_slack]
if {[llength $response_paths] > 0} {
  report_checks -from $bus_inputs -to $responses -unconstrained -group_path_count 2 -digits 1
}
puts "FLAT_PATHS $mode $corner bus_to_response [llength $response_paths]"

set figures {}
foreach {name value} [list setup_wns [sta::worst_slack_cmd max] setup_tns [sta::total_negative_slack_cmd max] \
                           hold_wns [sta::worst_slack_cmd min] hold_tns [sta::total_negative_slack_cmd min]] {
  lappend figures $name [sta::format_time $value 1]
}
puts "FLAT $mode $corner clocks $::env(CLOCKS) $figures unannotated $unannotated unloaded $unloaded"
