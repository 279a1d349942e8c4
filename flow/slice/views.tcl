# Slice views for the top: one corner's timing model a session, and the abstract once
source flow/common/libraries.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_technology
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $build/6_final.odb

# The view SDC has no driving cell, which the model would count into every clock arc
set ::clock_tree_built 1
read_sdc constraints/fre_slice_views.sdc
read_spef $build/6_final.spef

write_timing_model -library_name fre_slice_$corner -cell_name fre_slice $build/views/fre_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/fre_slice.lef
}
