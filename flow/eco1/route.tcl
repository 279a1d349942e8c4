# ECO 1, routing in a scratch session: only the changed nets are routed, on M2 to M4, with every
# other net held as special wire. Routing on the routed database itself moves neighbouring nets and
# the clock trees, so the result is spliced into the patched DEF instead (flow/eco1/splice.py).
source flow/common/libraries.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)
read_technology
read_lef $::env(SLICE_VIEWS)/fre_slice.lef
read_def $build/1_patch.def
set block [ord::get_db_block]

# Changed nets, and the new pins of each net that only gained some
set changed {}
set new_pins {}
set channel [open $build/1_patch_nets.txt]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  set net_name [lindex $line 1]
  dict set changed $net_name [lindex $line 0]
  if {[lindex $line 0] eq "gained"} {
    dict set new_pins $net_name [lrange $line 2 end]
  }
}
close $channel

# hold_wire NET, HOLDER: NET's wire becomes special wire of HOLDER, shape for shape
proc hold_wire {net holder} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set special [odb::dbSWire_create $holder ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  odb::dbWire_destroy $wire
  return $count
}

# Held nets
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  incr held_shapes [hold_wire $net $net]
  $net setSpecial
  incr held
}

# A net that gained pins keeps its wire on a holder net of its own, with its old pins but the
# one nearest the new pins, from which a branch is routed to them
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set anchors [open $build/2_route_anchors.txt w]
puts $anchors "# Nets that gained pins: net, the old pin that their branch starts from"
dict for {net_name pins} $new_pins {
  set net [$block findNet $net_name]
  set fresh {}
  set sum_x 0
  set sum_y 0
  foreach {inst_name pin} $pins {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lappend fresh $iterm
    lassign [centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set target_x [expr {$sum_x / [llength $fresh]}]
  set target_y [expr {$sum_y / [llength $fresh]}]
  set anchor NULL
  set best 0
  foreach iterm [$net getITerms] {
    if {$iterm in $fresh} {
      continue
    }
    lassign [centre $iterm] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$anchor eq "NULL" || $distance < $best} {
      set anchor $iterm
      set best $distance
    }
  }
  set holder [odb::dbNet_create $block eco1_held_$net_name]
  foreach iterm [$net getITerms] {
    if {$iterm ne $anchor && !($iterm in $fresh)} {
      $iterm disconnect
      $iterm connect $holder
    }
  }
  incr held_shapes [hold_wire $net $holder]
  $holder setSpecial
  puts $anchors "$net_name [[$anchor getInst] getName] [[$anchor getMTerm] getName] [expr {$best / 1000.0}]"
}
close $anchors
puts "ECO 1: $held nets held with $held_shapes shapes, [dict size $changed] nets to route"

# Route
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $build/2_route_drc.rpt -verbose 1
write_def $build/2_route.def
