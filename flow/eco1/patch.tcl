# ECO 1, connections: the cell list's pins on release 1.1's routed top
source flow/common/libraries.tcl
set build $::env(BUILD)
read_technology
read_lef $::env(SLICE_VIEWS)/fre_slice.lef
read_def $::env(START_DEF)
set block [ord::get_db_block]

# Nets that carry wire on these layers are never routed anew, since the ECO holds them
set held_layers {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad}

proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend layers [$layer getName]
      }
      set cut [[$via getBottomLayer] getUpperLayer]
      lappend layers [$cut getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Cell list
set existing {}
foreach net [$block getNets] {
  dict set existing [$net getName] 1
}
set lost {}
set gained {}
set created {}
set moves 0
set channel [open $::env(ECO_CELLS)]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set name [lindex $line 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO 1: no instance $name in the start layout"
  }
  foreach connection [lrange $line 3 end] {
    lassign [split $connection =] pin net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO 1: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old getName] eq $net_name} {
        error "ECO 1: $name/$pin is already on $net_name"
      }
      dict set lost [$old getName] 1
      $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco1_* $net_name]} {
        error "ECO 1: net $net_name is neither in the start layout nor new (eco1_*)"
      }
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
      dict set created $net_name 1
    } elseif {[dict exists $existing $net_name]} {
      dict lappend gained $net_name "$name $pin"
    }
    $iterm connect $net
    incr moves
  }
}
close $channel

# A net that lost a pin is routed anew, so it must not reach a held layer. One that only gained
# pins keeps its wire, and the new pins are joined to it by a branch.
set report [open $build/1_patch_nets.txt w]
puts $report "# Nets that ECO 1 changes: kind (new, lost a pin, gained pins), name, new pins"
foreach net_name [dict keys $lost] {
  set net [$block findNet $net_name]
  set high {}
  foreach layer [wire_layers $net] {
    if {$layer in $held_layers} {
      lappend high $layer
    }
  }
  if {[llength $high] > 0} {
    error "ECO 1: $net_name loses a pin and has wire on held layers $high"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "lost $net_name [llength [$net getITerms]]"
}
foreach net_name [dict keys $created] {
  puts $report "new $net_name [llength [[$block findNet $net_name] getITerms]]"
}
foreach net_name [dict keys $gained] {
  if {[dict exists $lost $net_name]} {
    continue
  }
  puts $report "gained $net_name [join [dict get $gained $net_name] { }]"
}
close $report
puts "ECO 1: $moves pins moved, [dict size $created] new nets, [dict size $lost] nets lost a pin, [dict size $gained] gained pins"

write_def $build/1_patch.def
