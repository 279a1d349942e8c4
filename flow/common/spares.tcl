# Spare cell groups for metal-only changes (Floorplan and clocking, Spare cells)

# Roles of flow/common/spare_cells.txt, one dict each, keyed by the columns that its header
# line names; the group types are the columns between kind and master
proc spare_roles {} {
  set columns {}
  set roles {}
  set channel [open flow/common/spare_cells.txt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^#\s+role\s+kind\s} $line]} { set columns [lrange [regexp -all -inline {\S+} $line] 1 end] }
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![llength $columns]} { error "spares: no header line before the roles in spare_cells.txt" }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != [llength $columns]} { error "spares: bad line in spare_cells.txt: $line" }
    set role {}
    foreach column $columns value $fields {
      dict set role $column [expr {$value eq "-" ? "" : $value}]
    }
    lappend roles $role
  }
  close $channel
  return $roles
}

# Registers counted in square bins by their clock port, for the logic around a point
proc spare_register_map {block bin} {
  set map {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    dict incr map $key
    dict incr map $key,[clock_source $inst]
  }
  return $map
}

# Registers within a square around a point, on one clock or on any
proc spare_registers {map bin x y half {clock ""}} {
  set suffix [expr {$clock eq "" ? "" : ",$clock"}]
  set count 0
  for {set i [expr {($x - $half) / $bin}]} {$i <= ($x + $half) / $bin} {incr i} {
    for {set j [expr {($y - $half) / $bin}]} {$j <= ($y + $half) / $bin} {incr j} {
      if {[dict exists $map $i,$j$suffix]} { incr count [dict get $map $i,$j$suffix] }
    }
  }
  return $count
}

# Row pieces by their lower edge, for the legal-site test
proc spare_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

proc spare_in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# The legal point nearest to (x, y) within a Manhattan radius: on a row piece long enough for
# the group, outside the excluded boxes, and with registers around it. Returns {x y orient} or "".
proc spare_snap {x y radius settings} {
  set step [ord::microns_to_dbu 0.54]
  set row_height [ord::microns_to_dbu 0.27]
  set candidates {}
  for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
    for {set dy -$radius} {$dy <= $radius} {incr dy $row_height} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance <= $radius} { lappend candidates [list $distance [expr {$x + $dx}] [expr {$y + $dy}]] }
    }
  }
  set width [dict get $settings width]
  set rows [dict get $settings rows]
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate - cx cy
    set row_y [expr {($cy / $row_height) * $row_height}]
    if {![dict exists $rows $row_y]} continue
    if {[spare_in_boxes $cx $row_y [dict get $settings excluded]] \
        || [spare_in_boxes [expr {$cx + $width}] $row_y [dict get $settings excluded]]} continue
    set registers [spare_registers [dict get $settings map] [dict get $settings bin] $cx $row_y [dict get $settings half]]
    if {$registers < [dict get $settings min_registers]} continue
    set site [ord::microns_to_dbu 0.054]
    set left [expr {($cx / $site) * $site}]
    foreach piece [dict get $rows $row_y] {
      lassign $piece x0 x1 orient
      if {$left >= $x0 && $left + $width <= $x1} { return [list $left $row_y $orient] }
    }
  }
  return ""
}

# Whether a site lies within a Manhattan distance of one already taken; two grid points
# moved to the same edge of a macro would otherwise stand side by side
proc spare_near {site sites distance} {
  lassign $site x y
  foreach other $sites {
    lassign $other ox oy
    if {abs($x - $ox) + abs($y - $oy) < $distance} { return 1 }
  }
  return 0
}

# Places the groups and writes their list to FILE. Settings (lengths in um):
#   pitch         grid pitch in x and y
#   origin        the grid point nearest the lower left corner
#   min_registers registers that must lie within half a pitch of a site, or it is dropped
#   excluded      boxes {x0 y0 x1 y1} where no group may stand
#   extra         instance patterns; one more group stands at the centre of each one's registers
#   regions       region name to group types, for groups inside a fence; a clock's type
#                 takes precedence
#   type          the group types elsewhere (columns of spare_cells.txt), taken in turn
#   clocks        clock port to group type, for groups within half a pitch of its registers
#   scan_enable   the scan enable port
proc spare_groups {block file options} {
  set db [ord::get_db]
  set roles [spare_roles]
  lassign [lmap value [dict get $options pitch] {ord::microns_to_dbu $value}] pitch_x pitch_y
  lassign [lmap value [dict get $options origin] {ord::microns_to_dbu $value}] origin_x origin_y
  set half [expr {min($pitch_x, $pitch_y) / 2}]
  set bin [ord::microns_to_dbu 2.5]

  set width 0
  foreach role $roles {
    set master [$db findMaster [string map {{{vt}} R} [dict get $role master]]]
    if {$master eq "NULL"} { error "spares: no master [dict get $role master]" }
    set keys [dict keys $role]
    set counts [lmap type [lrange $keys [expr {[lsearch $keys kind] + 1}] [expr {[lsearch $keys master] - 1}]] {dict get $role $type}]
    incr width [expr {[tcl::mathfunc::max {*}$counts] * [$master getWidth]}]
  }
  set settings [dict create width $width rows [spare_rows $block] bin $bin half $half \
    map [spare_register_map $block $bin] min_registers [dict get $options min_registers] \
    excluded [lmap box [dict get $options excluded] {lmap value $box {ord::microns_to_dbu $value}}]]

  # Grid sites, each moved to the nearest legal point within half a pitch, or dropped
  set die [$block getDieArea]
  set sites {}
  set row_index 0
  for {set y $origin_y} {$y < [$die yMax]} {incr y $pitch_y} {
    set column 0
    for {set x $origin_x} {$x < [$die xMax]} {incr x $pitch_x} {
      set site [spare_snap $x $y $half $settings]
      if {$site ne "" && ![spare_near $site $sites $half]} {
        lappend sites [list {*}$site [expr {($row_index + $column) % 2 ? "L" : "R"}]]
      }
      incr column
    }
    incr row_index
  }
  set grid_count [llength $sites]

  # Extra groups at the centre of the control units' registers
  foreach pattern [dict get $options extra] {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[$inst findITerm CLK] eq "NULL" || ![string match $pattern [$inst getName]]} continue
      if {[string match spare_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} { error "spares: no register matches $pattern" }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set site [spare_snap $x $y $half $settings]
    if {$site eq ""} { error "spares: no legal site near the registers of $pattern" }
    lappend sites [list {*}$site [expr {[llength $sites] % 2 ? "L" : "R"}]]
  }
  puts "spares: [llength $sites] groups, $grid_count on the grid of [join [dict get $options pitch] { by }] um"

  # Group type by fence
  set fences {}
  foreach region [$block getRegions] {
    set name [$region getName]
    if {![dict exists $options regions $name]} continue
    foreach box [$region getBoundaries] {
      lappend fences [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set scan_enable [[$block findBTerm [dict get $options scan_enable]] getNet]
  set groups {}
  set index 0
  foreach site $sites {
    lassign $site x y orient flavour
    set group [format g%02d $index]
    set types [dict get $options type]
    set type [lindex $types [expr {$index % [llength $types]}]]
    set fence ""
    foreach entry $fences {
      lassign $entry name x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set fence $name
        set types [dict get $options regions $name]
        set type [lindex $types [expr {$index % [llength $types]}]]
      }
    }
    foreach {clock clock_type} [dict get $options clocks] {
      if {[spare_registers [dict get $settings map] $bin $x $y $half $clock]} { set type $clock_type }
    }

    # Tie nets first, then each role in table order along the row
    set nets {}
    set cells {}
    foreach level {low high} pin {L H} role_name {tie_low tie_high} {
      foreach role $roles {
        if {[dict get $role role] ne $role_name || [dict get $role $type] == 0} continue
        set tie [odb::dbInst_create $block [$db findMaster [dict get $role master]] spare_${group}_$role_name]
        set net [odb::dbNet_create $block spare_${group}_$level]
        [$tie findITerm $pin] connect $net
        dict set nets $level $net
      }
    }
    foreach role $roles {
      if {[dict get $role $type] == 0} continue
      set role_name [dict get $role role]
      set name spare_${group}_$role_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set master [$db findMaster [string map [list {{vt}} $flavour] [dict get $role master]]]
        set inst [odb::dbInst_create $block $master $name]
      }
      foreach level {low high} {
        foreach pin [split [dict get $role $level] ,] {
          if {$pin eq ""} continue
          if {![dict exists $nets $level]} { error "spares: group type $type has no tie for $level" }
          [$inst findITerm $pin] connect [dict get $nets $level]
        }
      }
      if {[dict get $role clock] ne ""} {
        [$inst findITerm CLK] connect [[$block findBTerm [dict get $role clock]] getNet]
        if {[dict get $role kind] eq "flop"} { [$inst findITerm SE] connect $scan_enable }
      } else {
        $inst setDoNotTouch 1
      }
      lappend cells [list $inst $role_name]
    }
    foreach net [dict values $nets] { $net setDoNotTouch 1 }

    # Side by side from the site; the legalizer settles them among the placed cells
    set left $x
    foreach entry $cells {
      set inst [lindex $entry 0]
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
      if {$fence ne ""} { [$block findGroup $fence] addInst $inst }
    }
    lappend groups [list $group $type $flavour $x $y [expr {$fence eq "" ? "-" : $fence}] $cells]
    incr index
  }

  detailed_placement

  # Fixed where the legalizer put them, and listed for the checks
  set channel [open $file w]
  puts $channel "# Generated by flow/common/spares.tcl at placement: spare groups and their cells"
  set total 0
  foreach entry $groups {
    lassign $entry group type flavour x y fence cells
    puts $channel [format "group %s %s %s %.3f %.3f %s" $group $type $flavour \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $fence]
    foreach cell $cells {
      lassign $cell inst role_name
      $inst setPlacementStatus FIRM
      lassign [$inst getLocation] cx cy
      puts $channel [format "cell %s %s %s %.3f %.3f" [$inst getName] $role_name \
        [[$inst getMaster] getName] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
      incr total
    }
  }
  close $channel
  puts "spares: $total cells in [llength $groups] groups"
}
