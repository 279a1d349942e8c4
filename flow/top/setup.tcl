# Top session: kit views, the routed slice's abstract and timing views, the design, constraints
source flow/common/libraries.tcl
set build $::env(BUILD)
set slice_views $::env(SLICE_VIEWS)
set_thread_count $::env(THREADS)

# The stages that place, build the tree, route and repair time the slices by views with their
# port budgets (flow/common/budget_view.py): the late one at SS for setup, the early ones for
# hold. The top then meets its side of each budget and not only the slice's real need. The final
# stage and sign-off read the real views.
proc read_slice_views {corner_name args} {
  set real $::slice_views/fre_slice_$corner_name.lib
  if {!([info exists ::slice_budgets] && $::slice_budgets)} {
    read_liberty {*}$args $real
    return
  }
  set late [expr {$corner_name eq "SS" ? "$::slice_views/fre_slice_SS_late.lib" : $real}]
  read_liberty {*}$args -max $late
  read_liberty {*}$args -min $::slice_views/fre_slice_${corner_name}_early.lib
}

# Stages from the clock tree on repair both corners at once
read_technology
read_lef $slice_views/fre_slice.lef
if {[info exists corners] && [llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner_name $corners {
    foreach file [corner_libraries $corner_name] {
      read_liberty -corner $corner_name $file
    }
    read_slice_views $corner_name -corner $corner_name
  }
} else {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  read_slice_views $corner
}

if {[info exists start_db]} {
  read_db $build/$start_db
} else {
  read_verilog $build/synth.v
  link_design fre_top
}
set sdc_file constraints/fre_top_func.sdc
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* ICG*}

# Routing layers and global route capacity, for the global route stage and the clock stage's
# trial routes. M2 and M3 lose a little more than the rest to pin access beside the dense cell
# rows.
proc global_route_settings {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.25
  set_global_routing_layer_adjustment M3-M7 0.15
}
