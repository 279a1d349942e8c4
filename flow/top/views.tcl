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

write_timing_model -library_name fre_top_$corner -cell_name fre_top $views/fre_top_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/fre_top_writer.lef
}
