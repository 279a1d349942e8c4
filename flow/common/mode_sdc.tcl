# One mode's constraints as read on the final layout, written out whole for integration
source flow/common/libraries.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_technology
foreach file [corner_libraries $corner] {
  read_liberty $file
}
if {[info exists ::env(SLICE_VIEWS)] && $::env(SLICE_VIEWS) ne ""} {
  read_lef $::env(SLICE_VIEWS)/fre_slice.lef
  read_liberty $::env(SLICE_VIEWS)/fre_slice_$corner.lib
}
read_db $build/6_final.odb

# The port delays name the register at the mean clock arrival, picked on extracted wires
set ::clock_tree_built 1
read_spef $build/6_final.spef
read_sdc $::env(SDC)
write_sdc $::env(SDC_OUT)
