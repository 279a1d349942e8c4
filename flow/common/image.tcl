# Picture of a saved DEF: macros and blockages, with the density of the placed cells or, for a
# routed DEF (IMAGE_WIRES=1), the signal and supply wiring
source flow/common/libraries.tcl
read_technology
if {[info exists ::env(EXTRA_LEF)]} {
  foreach lef $::env(EXTRA_LEF) { read_lef $lef }
}
read_def $::env(IMAGE_DEF)

set options {{Instances/* true} {Blockages/* true}}
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  lappend options {Layers/* true}
} else {
  # Cells are too small to draw at this scale, so a density map of 4 um bins stands for them
  gui::set_heatmap Placement ShowNumbers 0
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  lappend options {Layers/* false} {{Heat Maps/Placement Density} true}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$arguments $::env(IMAGE_PNG)
