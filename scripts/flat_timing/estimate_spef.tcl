# Wire estimates of a placed level as a SPEF, for flat timing before sign-off has extracted it
source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

read_technology
if {$::env(SLICE_LEF) ne ""} {
  read_lef $::env(SLICE_LEF)
}
foreach file [corner_libraries $corner] {
  read_liberty $file
}
if {$::env(SLICE_LIB) ne ""} {
  read_liberty $::env(SLICE_LIB)
}
read_db $::env(LEVEL_DB)

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
