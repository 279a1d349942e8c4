# Picture of a routed DEF: macros, blockages and the signal and supply wiring
source flow/common/libraries.tcl
read_technology
if {[info exists ::env(EXTRA_LEF)]} {
  foreach lef $::env(EXTRA_LEF) { read_lef $lef }
}
read_def $::env(IMAGE_DEF)

save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Layers/* true} \
  -display_option {Instances/* true} \
  -display_option {Blockages/* true} \
  $::env(IMAGE_PNG)
