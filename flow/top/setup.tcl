# Top session: kit views, the placed slice's abstract and timing view, the design, constraints
source flow/common/libraries.tcl
set build $::env(BUILD)
set slice_views $::env(SLICE_VIEWS)
set_thread_count $::env(THREADS)

read_technology
read_lef $slice_views/fre_slice.lef
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_liberty $slice_views/fre_slice_$corner.lib

if {[info exists start_db]} {
  read_db $build/$start_db
} else {
  read_verilog $build/synth.v
  link_design fre_top
}
read_sdc constraints/fre_top_func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* ICG*}
