# Picture of a saved DEF: cells, macros and blockages, without the supply straps
source flow/common/libraries.tcl
read_technology
if {[info exists ::env(EXTRA_LEF)]} {
  foreach lef $::env(EXTRA_LEF) { read_lef $lef }
}
read_def $::env(IMAGE_DEF)
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Layers/* false} \
  -display_option {Instances/* true} \
  -display_option {Blockages/* true} \
  $::env(IMAGE_PNG)
