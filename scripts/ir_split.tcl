# Static drop of one rail of the routed top, fed at the bumps or along whole layers
#
# IR_FEED names where the supply enters:
#   bumps        the bump points of build/dmp_top/power_sources.toml (as sign-off feeds them)
#   bumped_M9    along the whole length of every M9 strap that carries bumps
#   M9, M8, M7   along every strap of that layer
#   bumps_all    bump points on every M9 strap of the rail, in the same rows
#   rows_P       bump points on the bumped straps in rows P um apart (IR_ROWS_PITCH)
#   stagger      the bump rows, and rows midway between them on the straps between the bumped ones
# The drop of each feed against the one below it divides the worst drop between the
# bumps' spreading, M9, M8, M7 and what lies under M7 (the partitions' pins and the
# top's rails). Instance power comes from a sign-off run's drop analysis (its script
# holds each instance's watts, partitions and SRAMs included), so that both see the
# same load.

set net_name [expr {[info exists ::env(IR_NET)] ? $::env(IR_NET) : "VDD"}]
set feed $::env(IR_FEED)
set signoff_dir [expr {[info exists ::env(IR_SIGNOFF)] ? $::env(IR_SIGNOFF) : "build/signoff/dmp_top"}]
set out_dir build/ir_split
file mkdir $out_dir

read_db $signoff_dir/layout/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sheet and via resistances of the drop analysis
# The kit gives M8 and M9 none, so they take M7's.
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# the load, as the sign-off run set it
set script [open $signoff_dir/ir/$net_name.tcl]
set watts {}
while {[gets $script line] >= 0} {
  if {[string match {set ::so::watts *} $line]} {
    set watts [subst [string range $line [string length {set ::so::watts }] end]]
  }
}
close $script
if {![llength $watts]} {
  error "ir split: no instance power in $signoff_dir/ir/$net_name.tcl"
}
set volts 0.7
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}
set loaded 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr loaded
  }
}
puts "ir split: $loaded instances loaded, [expr {[llength $watts] / 2}] in the list"

# straps of the net on a layer, as boxes {x0 y0 x1 y1}
set net [$block findNet $net_name]
proc straps {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}

# bump points of the committed list
proc bump_points {net_name} {
  set text [read [set stream [open build/dmp_top/power_sources.toml]]][close $stream]
  set start [string first "sources.$net_name" $text]
  set body [string range $text $start [string first "\]\n" $text [expr {$start + 20}]]]
  set points {}
  foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
    lappend points [list $x $y]
  }
  return $points
}

set half [expr {int(0.8 * $dbu)}]
set sources {}
set m9 [straps $net M9]
set points [bump_points $net_name]
set bumped_x [lsort -unique -integer [lmap point $points { expr {int(round([lindex $point 0] * $dbu))} }]]
switch -glob $feed {
  bumps {
    foreach point $points {
      lassign $point x y
      set x [expr {int(round($x * $dbu))}]
      set y [expr {int(round($y * $dbu))}]
      lappend sources [list M9 [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
    }
  }
  bumped_M9 {
    foreach box $m9 {
      set center [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
      if {[lsearch -exact -integer $bumped_x $center] >= 0} {
        lappend sources [list M9 $box]
      }
    }
  }
  bumps_all - rows_* {
    set rows [lsort -unique -real [lmap point $points { lindex $point 1 }]]
    set xs $bumped_x
    if {$feed eq "bumps_all"} {
      set xs [lsort -unique -integer [lmap box $m9 { expr {([lindex $box 0] + [lindex $box 2]) / 2} }]]
    } else {
      # rows of four points over 16 um, IR_ROWS_PITCH apart about the core's middle
      set pitch $::env(IR_ROWS_PITCH)
      set core [$block getCoreArea]
      set bottom [expr {[$core yMin] / double($dbu)}]
      set top [expr {[$core yMax] / double($dbu)}]
      set middle [expr {($bottom + $top) / 2}]
      set rows {}
      for {set k [expr {-int(($middle - $bottom - 8) / $pitch)}]} {$middle + $k * $pitch + 8 <= $top} {incr k} {
        foreach offset {-6 -2 2 6} {
          lappend rows [expr {$middle + $k * $pitch + $offset}]
        }
      }
    }
    foreach x $xs {
      foreach y $rows {
        set y [expr {int(round($y * $dbu))}]
        lappend sources [list M9 [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
      }
    }
  }
  stagger {
    set rows [lsort -unique -real [lmap point $points { lindex $point 1 }]]
    set all_x [lsort -unique -integer [lmap box $m9 { expr {([lindex $box 0] + [lindex $box 2]) / 2} }]]
    set between [lmap x $all_x { expr {[lsearch -exact -integer $bumped_x $x] < 0 ? $x : [continue]} }]
    set row_pitch [expr {[lindex [lsort -unique -real [lmap point $points { expr {round([lindex $point 1] / 10.0) * 10} }]] 1] \
      - [lindex [lsort -unique -real [lmap point $points { expr {round([lindex $point 1] / 10.0) * 10} }]] 0]}]
    set core [$block getCoreArea]
    set top [expr {[$core yMax] / double($dbu)}]
    foreach x $bumped_x {
      foreach y $rows {
        set y [expr {int(round($y * $dbu))}]
        lappend sources [list M9 [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
      }
    }
    foreach x $between {
      foreach y $rows {
        set y [expr {$y + $row_pitch / 2.0}]
        if {$y + 2 > $top} {
          continue
        }
        set y [expr {int(round($y * $dbu))}]
        lappend sources [list M9 [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
      }
    }
  }
  M9 - M8 - M7 {
    foreach box [straps $net $feed] {
      lappend sources [list $feed $box]
    }
  }
  default {
    error "ir split: unknown feed $feed"
  }
}
if {![llength $sources]} {
  error "ir split: feed $feed gives no source"
}
puts "ir split: $net_name fed at $feed, [llength $sources] source shapes"

# The solver feeds a net over its pins, so the pins become wires and the sources the pins.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_split_source]
}
set pin [odb::dbBPin_create $port]
foreach source $sources {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM

set stem $out_dir/${net_name}_$feed
if {[info exists ::env(IR_ROWS_PITCH)] && [string match rows_* $feed]} {
  set stem $out_dir/${net_name}_$feed
}
analyze_power_grid -net $net_name -voltage_file $stem.csv
