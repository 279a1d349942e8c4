# Scan insertion by odb: swap flops for their scan twins, then stitch chains by location

# The clock source port of a register, traced back through clock gates and buffers
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && $iterm ne ""} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$cell findITerm A] }
  }
  return ""
}

# The ASAP7 twin has two more pins, so each flop is made anew under its own name.
# Synchronizer first stages stay plain flops, so no chain can end on one
proc scan_swap {block scan_en_port} {
  set db [ord::get_db]
  set scan_en [[$block findBTerm $scan_en_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} continue
    if {[regexp {(^|\.)meta(\$|\[|$)} [$inst getName]]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst

    # The twin takes the flop's name, so registers still pair with the RTL
    set scan [odb::dbInst_create $block $twin $inst_name]
    foreach pin {CLK D QN} net $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    incr count
  }
  puts "scan_swap: $count flops swapped"
  return $count
}

# Chains of one clock: a serpentine over bands of the core, cut into equal parts
proc scan_stitch {block clock ports} {
  set band [ord::microns_to_dbu 10.0]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_source $inst] ne $clock} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set chains [llength $ports]
  set total [llength $flops]
  if {$total < $chains} { error "scan_stitch: $total flops on $clock for $chains chains" }

  set index 0
  foreach port_pair $ports {
    lassign $port_pair in_port out_port
    set length [expr {($total - $index) / $chains}]
    incr chains -1
    set source [[$block findBTerm $in_port] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block $in_port]
      [$block findBTerm $in_port] connect $source
    }
    foreach entry [lrange $flops $index [expr {$index + $length - 1}]] {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $source
      set output [$inst findITerm QN]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $source
      }
    }

    scan_port_connect $block $out_port $source
    puts "scan_stitch: $in_port to $out_port, $length flops on $clock"
    incr index $length
  }
}

# Drive a scan output port from a net. The port was tied low until now, and a tie cell left
# without loads goes.
proc scan_port_connect {block port net} {
  set out [$block findBTerm $port]
  set tied [$out getNet]
  $out disconnect
  $out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}
