# ECO 1 final stage: the spliced top's database, a check of its wires, parasitics, netlist and reports
set start_db 3_splice.odb
set corners {SS FF}
source flow/top/setup.tcl
source flow/common/report.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
check_placement

# The router's rule check over the whole layout, under the names that the routing check reads
# for a routed top: the marker report, and the count that a routed repair leaves
detailed_route -check_only -output_drc $build/5_2_route_drc.rpt -verbose 1

set count 0
if {[file size $build/5_2_route_drc.rpt] > 0} {
  set count [llength [regexp -all -inline {violation type} [exec cat $build/5_2_route_drc.rpt]]]
}
set channel [open $build/5_3_eco_markers.txt w]
puts $channel "router markers after the ECO: $count"
close $channel
check_antennas

# Parasitics, from the kit's one set of extraction rules for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_sdc $sdc_file
foreach corner_name $corners {
  read_spef -corner $corner_name $build/6_final.spef
}

report_stage 6_final
report_open_nets $build/6_final_open_nets.txt
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc
