# Timing, area and cell mix after placement

estimate_parasitics -placement

# worst and total negative slack per path group: one for each capturing clock,
# and the groups of recovery checks, delay limits and clock gates
set summary $reports/placed_summary.rpt
set stream [open $summary w]
puts $stream "design $design"
puts $stream [format "%-14s %10s %12s %8s" group wns_ps tns_ps failing]
foreach group [sta::path_group_names] {
  set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
  if {$group eq "unconstrained" || ![llength $worst]} {
    continue
  }
  set total 0.0
  set failing [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $stream [format "%-14s %10.1f %12.1f %8d" $group [get_property [lindex $worst 0] slack] $total [llength $failing]]
}

# area, utilization and cell mix; taps and endcaps count as physical cells
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set counts {cells 0 physical 0 flops 0 scan_flops 0 lvt 0 rvt 0 slvt 0 macros 0}
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts physical
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  switch -glob $name {
    SDF* { dict incr counts flops; dict incr counts scan_flops }
    DFF* { dict incr counts flops }
  }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L { dict incr counts lvt }
    *_ASAP7_75t_R { dict incr counts rvt }
  }
}
set cells [dict get $counts cells]
set free_area [expr {$core_area - $macro_area}]
puts $stream ""
puts $stream [format "cells %d (scan flops %d of %d flops), taps and endcaps %d, macros %d" \
  $cells [dict get $counts scan_flops] [dict get $counts flops] [dict get $counts physical] [dict get $counts macros]]
puts $stream [format "cell area %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  $cell_area $physical_area $macro_area $core_area]
puts $stream [format "utilization %.1f%% of the core outside macros (cells and taps)" \
  [expr {100.0 * ($cell_area + $physical_area) / $free_area}]]
puts $stream [format "threshold mix: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of cells" \
  [expr {100.0 * [dict get $counts lvt] / $cells}] [expr {100.0 * [dict get $counts rvt] / $cells}] \
  [expr {100.0 * [dict get $counts slvt] / $cells}]]
close $stream
puts [read [set file [open $summary]]][close $file]

# worst paths of each clock, and the limits
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_limits.rpt
report_design_area > $reports/placed_area.rpt
