# Pins in a chosen order along one edge

# Bus bits and single ports whose names match a glob pattern, in bit order
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend found [list $name $bit]
    }
  }
  lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $entry 0 }
}

# Places the ports in list order from low to high along the edge, evenly over
# the span (um), cycling through the layers.
proc place_edge_pins {ports edge low high layers} {
  set die [[ord::get_db_block] getDieArea]
  set left [ord::dbu_to_microns [$die xMin]]
  set right [ord::dbu_to_microns [$die xMax]]
  set bottom [ord::dbu_to_microns [$die yMin]]
  set top [ord::dbu_to_microns [$die yMax]]
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {double($high - $low) / $count}]
  set index 0
  foreach port $ports {
    set along [expr {$low + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north { set location [list $along $top] }
      south { set location [list $along $bottom] }
      west  { set location [list $left $along] }
      east  { set location [list $right $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Orders {port target} pairs by target position, then places them as above
proc place_pins_by_target {targets edge low high layers} {
  set ordered [lsort -real -index 1 [lsort -dictionary -index 0 $targets]]
  place_edge_pins [lmap entry $ordered { lindex $entry 0 }] $edge $low $high $layers
}
