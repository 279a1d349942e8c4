# Loaded nets without parasitics, from report_parasitic_annotation's list of unannotated drivers.
# A driver whose net has no load (an unread input port, an adder's spare carry output) has no
# wire to extract, so it is counted apart. Returns the two counts: loaded and unloaded.
proc parasitic_gaps {annotation} {
  set unannotated 0
  set unloaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_ports $name]]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      puts "no parasitics on loaded net: $name"
      incr unannotated
    } else {
      incr unloaded
    }
  }
  return [list $unannotated $unloaded]
}
