# Top floorplan: four slices around the spine, the south strip, the keep-out, edge pins, scan flops
source flow/top/setup.tcl
source flow/common/scan.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Outline from the slice abstract
# Spine, channel and strip are whole multiples of 0.432 um in x and 2.16 um in y, so the
# slices keep their pins on the tracks of the top.
set slice_master [[ord::get_db] findMaster fre_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set spine 46.224
set channel 8.64
set strip 51.84
set width [expr {2 * $slice_width + $spine}]
set height [expr {$strip + 2 * $slice_height + $channel}]
set centerline [expr {$width / 2}]
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $width $height]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Slices
# Slice n serves port n: 0 north-west, 1 north-east, 2 south-west, 3 south-east. The west
# copies are mirrored so that every slice has its pin edge on the spine.
set east_x [expr {$slice_width + $spine}]
set north_y [expr {$strip + $slice_height + $channel}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fre_slice"} continue
  if {![regexp {u_slice([0-3])$} [$inst getName] -> port]} { error "floorplan: unexpected slice [$inst getName]" }
  set x [expr {$port % 2 ? $east_x : 0.0}]
  set y [expr {$port < 2 ? $north_y : $strip}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$port % 2 ? "R0" : "MY"}] -exact
}

# Process monitor keep-out: no cells, and no wires of the top on M1 to M7. The rows are
# cut as well, so that no rail of the grid crosses it.
set keepout [list $centerline 0.0 [expr {$centerline + 40.0}] 40.0]
set box [lmap value $keepout {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$box
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMin] >= [lindex $box 3] || [$bounds yMax] <= [lindex $box 1]} continue
  set site [$row getSite]
  set step [$site getWidth]
  lassign [list [$row getName] [$row getOrient] [$bounds xMin] [$bounds xMax] [$bounds yMin]] name orient left right y
  odb::dbRow_destroy $row
  set west_sites [expr {([lindex $box 0] - $left) / $step}]
  set east_start [expr {$left + (([lindex $box 2] - $left + $step - 1) / $step) * $step}]
  odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $step
  odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL [expr {($right - $east_start) / $step}] $step
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}

# Strip regions
# The AHB block stays next to its pins on the west edge, since hresp and hreadyout depend on
# hwdata within one hclk cycle. The water-filling unit takes the strip east of the keep-out,
# which leaves the part west of it to the decision output registers.
set ahb_east 60.0
foreach {name box pattern} [list \
    ahb_region [list 0.0 0.0 $ahb_east $strip] u_ahb.* \
    waterfill_region [list [expr {$centerline + 40.0}] 0.0 $width $strip] u_waterfill.*] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: $members cells in $name"
}

# Scan flops
scan_swap $block scan_en

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.54

source flow/top/power.tcl

# Edge pins
# Descriptors and the clock come down the spine, so their pins share its width on the north
# edge, ports 0 to 3 from west to east, alternating on M5 and M7 to halve the density.
proc port_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[([0-9]+)\]$} $name -> index
      lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
      unset -nocomplain index
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc place_row {pins edge from to layers} {
  set step [expr {($to - $from) / max(1, [llength $pins] - 1)}]
  set position $from
  set count 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    set location [expr {$edge eq "north" || $edge eq "south" ? [list $position $::edge_y($edge)] : [list 0.0 $position]}]
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr count
  }
}
set edge_y(north) $height
set edge_y(south) 0.0

set north_pins [list clk rst_n]
foreach port {0 1 2 3} {
  lappend north_pins p${port}_desc_valid p${port}_desc_ready {*}[port_bits $block "p${port}_desc_data*"]
}
place_row $north_pins north [expr {$slice_width + 1.0}] [expr {$east_x - 1.0}] {M5 M7}

# Decisions leave south, west of the keep-out
set south_pins {}
foreach port {0 1 2 3} {
  lappend south_pins p${port}_dec_valid p${port}_dec_drop {*}[port_bits $block "p${port}_dec_tag*"]
}
place_row $south_pins south [expr {$centerline - 70.0}] [expr {$centerline - 2.0}] {M5}

# AHB-Lite and test share the west edge of the strip
set west_pins [list hclk hresetn hsel hwrite hready hreadyout hresp]
foreach bus {haddr htrans hsize hwdata hrdata} {
  lappend west_pins {*}[port_bits $block "${bus}*"]
}
lappend west_pins scan_en test_mode {*}[port_bits $block "scan_in*"] {*}[port_bits $block "scan_out*"]
place_row $west_pins west 1.0 [expr {$strip - 1.0}] {M4 M6}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
report_design_area
