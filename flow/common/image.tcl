# Picture of a saved DEF: macros, blockages and the density of the placed cells
source flow/common/libraries.tcl
read_technology
if {[info exists ::env(EXTRA_LEF)]} {
  foreach lef $::env(EXTRA_LEF) { read_lef $lef }
}
read_def $::env(IMAGE_DEF)

# Cells are too small to draw at this scale, so a density map of 4 um bins stands for them
gui::set_heatmap Placement ShowNumbers 0
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Layers/* false} \
  -display_option {Instances/* true} \
  -display_option {Blockages/* true} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE_PNG)
