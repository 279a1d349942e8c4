# Slice final stage: fill, extraction, netlist and constraints for the hand-off
set start_db 5_2_route.odb
set corners {SS FF}
source flow/slice/setup.tcl
source flow/common/report.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# Fill, in each Vt flavour since the rows keep their implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Parasitics
# ASAP7 has one set of extraction rules, so both corners read the same file
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# The constraints again, so that the mean clock arrival is picked on extracted wires, and the
# parasitics after them, since a load set later is timed wrongly until they are read again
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
