# Timing, clock and cell summary of a level after one stage, in every scene

# Writes $reports/<stage>_summary.rpt and the worst paths of each scene, and prints the summary.
proc stage_report {stage} {
  global reports design
  set summary $reports/${stage}_summary.rpt
  set stream [open $summary w]
  puts $stream "design $design, after $stage"

  # worst and total negative slack per capturing clock, setup and hold
  # Path groups belong to a mode, so each mode is made the mode of commands in turn.
  # Scenes are named MODE_CORNER.
  set scenes [lmap scene [sta::scenes] { $scene name }]
  set modes [lsort -unique [lmap scene $scenes { lindex [split $scene _] 0 }]]
  puts $stream ""
  puts $stream [format "%-10s %-12s %10s %12s %8s %10s %12s %8s" scene group setup_wns setup_tns failing hold_wns hold_tns failing]
  foreach mode $modes {
    set_mode $mode
    foreach scene [lsearch -all -inline $scenes ${mode}_*] {
      foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} {
          continue
        }
        set row [list $scene $group]
        foreach side {max min} {
          set worst [find_timing_paths -path_delay $side -scenes $scene -path_group [list $group] \
            -group_path_count 1 -endpoint_path_count 1]
          if {![llength $worst]} {
            lappend row - - -
            continue
          }
          set failing [find_timing_paths -path_delay $side -scenes $scene -path_group [list $group] \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
          set total 0.0
          foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
          }
          lappend row [format %.1f [get_property [lindex $worst 0] slack]] [format %.1f $total] [llength $failing]
        }
        if {[lrange $row 2 end] ne {- - - - - -}} {
          puts $stream [format "%-10s %-12s %10s %12s %8s %10s %12s %8s" {*}$row]
        }
      }
    }
  }

  # clock arrival at the register clock pins in each scene, derates included
  foreach mode $modes {
    set_mode $mode
    foreach scene [lsearch -all -inline $scenes ${mode}_*] {
      with_output_to_variable latency { report_clock_latency -scenes $scene -digits 1 }
      puts $stream "\n$scene\n[string trim $latency]"
    }
  }
  set_mode [lindex $modes 0]

  # cells, hold buffers and threshold mix; taps, fill and decap are physical cells
  set block [ord::get_db_block]
  set counts {cells 0 hold 0 slvt 0 lockup 0}
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold} [$inst getName]]} {
      dict incr counts hold
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
    if {[string match DLL* $name]} {
      dict incr counts lockup
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells [dict get $counts cells]
  puts $stream ""
  puts $stream [format "cells %d, cell area %.1f um2, utilization %.1f%% of %.1f um2 of core" \
    $cells $cell_area [expr {100.0 * $cell_area / $core_area}] $core_area]
  puts $stream [format "hold buffers %d, %.1f um2, %.2f%% of cell area" \
    [dict get $counts hold] $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  puts $stream [format "SLVT cells %d (%.1f%%), lockup latches %d" \
    [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / $cells}] [dict get $counts lockup]]
  close $stream
  puts [read [set file [open $summary]]][close $file]

  # worst paths of each scene, and the limits
  set paths $reports/${stage}_paths.rpt
  file delete $paths
  foreach mode $modes {
    set_mode $mode
    foreach scene [lsearch -all -inline $scenes ${mode}_*] {
      foreach side {max min} {
        report_checks -path_delay $side -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
      }
    }
  }
  set_mode [lindex $modes 0]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
}
