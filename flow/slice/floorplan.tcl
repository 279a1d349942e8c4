# Slice floorplan: outline, SRAM columns, taps, grid, spine pins, scan flops
source flow/slice/setup.tcl
source flow/common/scan.tcl
set block [ord::get_db_block]

# Outline, fixed at RTL freeze; the top's floorplan and the slice's abstract rest on it
set width 139.536
set height 209.52
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "floorplan: %.1f um2 of cells and macros, outline %.3f x %.3f um, %.1f%% used" \
  $area $width $height [expr {100.0 * $area / ($width * $height)}]]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAM columns
# Each lane fills the outer part of its half with four columns two macros high. The west
# column of each pair is mirrored, so both face the shared channel with their pin edges.
set macro_width 16.72
set macro_height 42.0
set channel 15.12
set column_x {}
set x [expr {$width - 4 * $macro_width - 2 * $channel}]
foreach step [list [expr {$macro_width + $channel}] $macro_width [expr {$macro_width + $channel}] 0] {
  lappend column_x $x
  set x [expr {$x + $step}]
}
set orientation {MY R0 MY R0}

# The end pins of a macro lie on its top and bottom edges, so two abutting macros put pins of
# different nets within spacing of each other. A gap of one M4 grid step keeps them apart.
set stack_gap 2.16

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set name [$inst getName]
  if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane] || ![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
    error "floorplan: no lane and bank in $name"
  }
  # Banks 0 to 3 face the inner channel; even banks take the row next to the middle band
  set column [expr {2 * ($bank / 4) + ($bank / 2) % 2}]
  set inner [expr {$bank % 2 == 0}]
  if {$lane == 0} {
    set y [expr {$height - ($inner ? 2 : 1) * $macro_height - ($inner ? $stack_gap : 0)}]
  } else {
    set y [expr {($inner ? 1 : 0) * ($macro_height + $stack_gap)}]
  }
  place_macro -macro_name $name -location [list [lindex $column_x $column] $y] \
    -orientation [lindex $orientation $column] -exact
}

# Scan flops
scan_swap $block scan_en

# Taps
# A row halo of 0.54 um leaves 14.04 um rows in each channel, the least that still gets taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.54

source flow/slice/power.tcl

# Spine pins
# One order from north to south serves every copy, since the west copies are mirrored in x
# only. Inputs take the north part, outputs the south, and the clock sits at mid-height.
set pin_order {
  desc_valid desc_ready desc_data desc_stamp time_stamp
  par_valid par_fair_rate par_window_shift par_drop_enable par_stamp probe_valid probe_index
  slice_id rst_n scan_en test_mode scan_in clk scan_out init_done
  hist_req hist_valid hist_count hist_sum probe_rvalid probe_rdata dec_valid dec_drop dec_tag
}
set pins {}
foreach base $pin_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${base}(\\\[(\[0-9\]+)\\\])?$" [$bterm getName] -> - index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  if {![llength $bits]} { error "floorplan: no port $base" }
  foreach bit [lsort -integer -decreasing -index 0 $bits] { lappend pins [lindex $bit 1] }
}
set signals [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]
if {[llength $pins] != [llength $signals]} {
  error "floorplan: [llength $pins] pins in the order for [llength $signals] ports"
}
set margin 10.0
set pitch [expr {($height - 2 * $margin) / ([llength $pins] - 1)}]
set y [expr {$height - $margin}]
foreach pin $pins {
  set track [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $pin -layer M4 -location [list 0.0 $track] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
report_design_area
