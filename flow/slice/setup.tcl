# Slice session: kit views, the design from the netlist or a saved stage, constraints
source flow/common/libraries.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Stages from the clock tree on repair both corners at once
read_technology
if {[info exists corners] && [llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner_name $corners {
    foreach file [corner_libraries $corner_name] {
      read_liberty -corner $corner_name $file
    }
  }
} else {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

if {[info exists start_db]} {
  read_db $build/$start_db
} else {
  read_verilog $build/synth.v
  link_design fre_slice
}
set sdc_file constraints/fre_slice_func.sdc
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* ICG*}
