# Supply bumps of a level on its top straps, and the static drop they give

# A bump stands on every top strap of each rail, in rows bump_pitch apart about
# the middle of the core. The pad covers bump_pad of the strap, and the supply
# enters at bump_points points spread along it, since the top metal is thin
# enough that one point a bump overstates the drop near it. The points go to
# sign-off as [power] sources and to the flow's own drop analysis.

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source flow/lib/platform.tcl
read_db $results/final.odb
source flow/lib/constraints.tcl
source flow/$design/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set middle [expr {($core_bottom + $core_top) / 2.0}]

# bump rows
set rows {}
for {set k [expr {-int(($middle - $core_bottom - $bump_pad / 2) / $bump_pitch)}]} \
  {$middle + $k * $bump_pitch + $bump_pad / 2 <= $core_top} {incr k} {
  lappend rows [expr {$middle + $k * $bump_pitch}]
}

# points on the straps of each rail
set points {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] eq $supply_pin_layer && [$wire getDY] > [$wire getDX]} {
        lappend straps [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  if {![llength $straps]} {
    error "power sources: $net_name has no straps on $supply_pin_layer"
  }
  foreach x $straps {
    foreach y $rows {
      for {set k 0} {$k < $bump_points} {incr k} {
        set along [expr {$y - $bump_pad / 2 + ($k + 0.5) * $bump_pad / $bump_points}]
        dict lappend points $net_name [list $x $along]
      }
    }
  }
  puts [format "power sources: %s, %d straps on %s, %d rows %.1f um apart, %d points" $net_name \
    [llength $straps] $supply_pin_layer [llength $rows] $bump_pitch [llength [dict get $points $net_name]]]
}

# the list for sign-off
set stream [open $results/power_sources.toml w]
puts $stream "# Supply bumps of $design: [llength $rows] rows $bump_pitch um apart on every $supply_pin_layer strap,"
puts $stream "# $bump_points points along $bump_pad um of strap under each pad"
puts $stream {[power]}
dict for {net_name entries} $points {
  set items [lmap entry $entries { format {["%s", %.3f, %.3f]} $supply_pin_layer {*}$entry }]
  puts $stream "sources.$net_name = \[\n  [join $items ",\n  "],\n\]"
}
close $stream

# the flow's own drop analysis
foreach net_name {VDD VSS} {
  set vsrc $results/power_sources_$net_name.txt
  set stream [open $vsrc w]
  foreach entry [dict get $points $net_name] {
    puts $stream [format "%.3f, %.3f, %.3f, %.3f" {*}$entry 0.1 $supply_voltage]
  }
  close $stream
}
estimate_parasitics -placement
set_power_activity -input -activity 0.1
with_output_to_variable power { report_power }
set stream [open $reports/ir_drop.rpt w]
puts $stream $power
foreach net_name {VDD VSS} {
  with_output_to_variable drop {
    analyze_power_grid -net $net_name -vsrc $results/power_sources_$net_name.txt \
      -voltage_file $reports/ir_$net_name.csv
  }
  puts $stream "$net_name\n$drop"
}
close $stream
puts [read [set file [open $reports/ir_drop.rpt]]][close $file]
