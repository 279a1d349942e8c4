# Timing and size figures of a stage, written beside its database
proc report_stage {stage} {
  set file $::build/${stage}_report.txt
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 5 -format end >> $file
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
  puts [exec cat $file]
}
