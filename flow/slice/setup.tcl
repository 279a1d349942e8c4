# Slice session: kit views, the design from the netlist or a saved stage, constraints
source flow/common/libraries.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_technology
foreach file [corner_libraries $corner] {
  read_liberty $file
}

if {[info exists start_db]} {
  read_db $build/$start_db
} else {
  read_verilog $build/synth.v
  link_design fre_slice
}
read_sdc constraints/fre_slice_func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* ICG*}
