# Slice views for the top: one corner's timing model a session, and the abstract once
source flow/common/libraries.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_technology
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $build/3_place.odb
read_sdc constraints/fre_slice_views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name fre_slice_$corner -cell_name fre_slice $build/views/fre_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/fre_slice.lef
}
