# Flat timing of dmp_top with its eight partition copies, one corner and one mode a session

set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set work $build/flat
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set top dmp_top
set partition dmp_port
set partition_copies 8

# The kit has a typical view only of the SRAM, and it serves at every corner.
set sram_lib $lib_dir/fakeregfile_64x64.lib

proc corner_libraries {lib_dir corner} {
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    lappend libraries \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libraries
}

# netlist and placement estimate of one placed level
# Placement leaves a DEF and no netlist, so a preparation run writes each level's netlist
# from its DEF, with the wires estimated from the placement as SPEF for the flat run.
if {[info exists ::env(FLAT_PREPARE)]} {
  set level $::env(FLAT_PREPARE)
  file mkdir $work

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  foreach library [corner_libraries $lib_dir SS] {
    read_liberty $library
  }
  read_liberty $sram_lib
  if {$level eq $top} {
    read_lef $build/$partition/views/$partition.lef
    read_liberty $build/$partition/views/${partition}_SS.lib
  }

  read_def $build/$level/placed.def
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $work/${level}_placed.spef
  # taps have no timing view, so they stay out of the netlist
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $work/${level}_placed.v
  exit 0
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set ::flat_failures 0

proc judge {name passed detail} {
  puts [format "%-4s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::flat_failures
  }
}

puts "flat timing of $top, mode $mode, corner $corner"

# libraries of the corner
# The flat run reads no LEF, so that the design is linked from Liberty alone with its
# hierarchy, which read_spef -path needs.
foreach library [corner_libraries $lib_dir $corner] {
  read_liberty $library
}
read_liberty $sram_lib
puts "note: SRAM timing from its typical view at $corner, so its paths are an estimate"

# netlists and parasitics
# A routed level brings its netlist and extracted parasitics (final_CORNER.spef, or one
# final.spef for every corner, since the kit has one RC set). A placed level is timed
# on the placement estimate written by the preparation run.
set routed [expr {[file exists $build/$top/final.v] && [file exists $build/$partition/final.v]}]
set netlists {}
set parasitics {}
foreach level [list $top $partition] {
  if {$routed} {
    lappend netlists $build/$level/final.v
    set spef ""
    foreach candidate [list $build/$level/final_${corner}.spef $build/$level/final.spef] {
      if {[file exists $candidate]} {
        set spef $candidate
        break
      }
    }
    if {$spef eq ""} {
      judge "parasitics" 0 "$level is routed and has no final_${corner}.spef or final.spef"
      exit 1
    }
    lappend parasitics $spef
  } else {
    lappend netlists $work/${level}_placed.v
    lappend parasitics $work/${level}_placed.spef
  }
}
foreach file [concat $netlists $parasitics] {
  if {![file exists $file]} {
    judge "inputs" 0 "missing $file"
    exit 1
  }
}
if {!$routed} {
  puts "note: no parasitics: placement estimate ([join $parasitics {, }])"
}

foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

read_spef [lindex $parasitics 0]
set copies [get_cells -quiet u_port*]
if {[llength $copies] != $partition_copies} {
  judge "partitions" 0 "found [llength $copies] copies of $partition, expected $partition_copies"
  exit 1
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] [lindex $parasitics 1]
}

# constraints
# The clocks are propagated once the levels are routed, and ideal before that, so that
# the port budgets of the SDC follow the tree only when there is one.
set ::clock_tree_built $routed
# The stand-alone SDC names the budgets' reference registers as the top's
# sign-off picks them, without the partitions' registers that only a flat
# netlist shows.
set sdc constraints/$top/$mode.sdc
if {[info exists ::env(FLAT_SDC_DIR)]} {
  set sdc $::env(FLAT_SDC_DIR)/$mode.sdc
}
if {![file exists $sdc]} {
  judge "constraints" 0 "missing $sdc"
  exit 1
}
read_sdc $sdc
if {$routed} {
  set_propagated_clock [all_clocks]
  puts "note: clocks propagated through the routed trees"
} else {
  puts "note: clocks are ideal (no clock tree yet), so slack leaves out skew and insertion delay"
}

# slack by path group
# Each capturing clock has a group of its own. Recovery and removal checks, the bounded
# crossings (set_max_delay) and clock gates have theirs.
set rows {}
foreach side {max min} {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set worst [find_timing_paths -path_delay $side -path_group [list $group] \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
      continue
    }
    set failing [find_timing_paths -path_delay $side -path_group [list $group] \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    dict set rows $group $side [list [get_property [lindex $worst 0] slack] $total [llength $failing]]
  }
}

puts ""
puts [format "%-14s %10s %12s %8s %10s %12s %8s" group setup_wns setup_tns failing hold_wns hold_tns failing]
dict for {group sides} $rows {
  set line [format "%-14s" $group]
  foreach side {max min} {
    if {[dict exists $sides $side]} {
      lassign [dict get $sides $side] wns tns count
      append line [format " %10.1f %12.1f %8d" $wns $tns $count]
    } else {
      append line [format " %10s %12s %8s" - - -]
    }
  }
  puts $line
}
puts ""

# Setup is held at the slow corner and hold at every corner, in both modes.
dict for {group sides} $rows {
  if {$corner eq "SS" && [dict exists $sides max]} {
    lassign [dict get $sides max] wns tns count
    judge "setup $mode $corner $group" [expr {$wns >= 0}] \
      [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints, target 0" $wns $tns $count]
  }
  if {[dict exists $sides min]} {
    lassign [dict get $sides min] wns tns count
    judge "hold $mode $corner $group" [expr {$wns >= 0}] \
      [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints, target 0" $wns $tns $count]
  }
}
if {![dict size $rows]} {
  judge "timing $mode $corner" 0 "no constrained path group"
}

# the worst paths of each side, for the run records
set paths_file $work/${mode}_${corner}_paths.rpt
with_output_to_variable text {
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -fields {fanout}
  }
}
set stream [open $paths_file w]
puts $stream $text
close $stream
puts "worst paths in $paths_file"

if {$mode eq "func"} {
  source scripts/clock_report.tcl
}

puts "$mode $corner: $::flat_failures failed"
exit [expr {$::flat_failures ? 1 : 0}]
