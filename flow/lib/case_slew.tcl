# Slew repair on the test-control trees
#
# Case analysis holds the test controls constant in every mode, and the timer then
# gives their nets no transition, so repair_design passes them over; sign-off's
# electrical check reads their slews all the same (a setup rebuffer on the test
# mode tree left 15 pins at up to 523 ps against the 320 ps limit). These procs
# lift the case analysis for a repair and set it again as each mode's SDC sets
# it. case_controls, from the level's settings, gives each mode's ports and
# values.

proc lift_case_controls {} {
  global case_controls
  dict for {mode controls} $case_controls {
    set_mode $mode
    dict for {port value} $controls {
      unset_case_analysis [get_ports $port]
    }
  }
  set_mode func
}

proc restore_case_controls {} {
  global case_controls
  dict for {mode controls} $case_controls {
    set_mode $mode
    dict for {port value} $controls {
      set_case_analysis $value [get_ports $port]
    }
  }
  set_mode func
}

# Each buffer or inverter that drives a pin over its slew limit takes the
# stronger cell of its kind and threshold. Run with the case analysis lifted,
# after the parasitics of the stage are estimated; the caller legalizes.
set case_slew_stronger {BUF BUFx6f INV INVx4}
proc upsize_case_slew {} {
  global case_slew_stronger
  set block [ord::get_db_block]
  set text ""
  foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable report [list report_check_types -max_slew -violators]
    append text $report "\n"
  }
  set_mode func
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x[0-9a-z]+_(ASAP7_75t_[A-Z]+)$} $master -> kind flavor]} continue
    set target "[dict get $case_slew_stronger $kind]_$flavor"
    if {$target eq $master} continue
    replace_cell $name $target
    incr resized
  }
  puts "case slew: [dict size $drivers] drivers of pins over their slew limit, $resized buffers and inverters made stronger"
}

# Long branches of the test-control trees
# Case analysis hides these trees from the timer, and the global routes' estimate read
# their slews short: a scan enable branch of 220 um from a BUFx6f to 19 flops slewed
# 389 ps at sign-off against the cells' 320 ps, while branches of up to 120 um passed.
# So each branch is judged by its length: loads more than reach_um from their driver,
# grouped where they lie within cluster_um of each other, get a buffer beside the group
# and repeaters at most reach_um apart back towards the driver.
# The trees are followed from the controls' ports through buffers and inverters. The
# caller legalizes.

proc case_tree_nets {} {
  global case_controls
  set block [ord::get_db_block]
  set ports {}
  dict for {mode controls} $case_controls {
    dict for {port value} $controls {
      dict set ports $port 1
    }
  }
  set queue {}
  foreach port [dict keys $ports] {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

proc case_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc split_case_branches {reach_um cluster_um} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set nets [case_tree_nets]
  set inserted 0
  set split 0
  foreach net $nets {
    if {[$net isDoNotTouch]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set place [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
      if {[$iterm isOutputSignal]} {
        set driver [list $inst $place]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" $place]
      }
    }
    if {$driver eq ""} continue
    lassign $driver driver_inst from
    if {![regexp {_(ASAP7_75t_[A-Z]+)$} [[$driver_inst getMaster] getName] -> flavor]} continue

    # groups of far loads
    set groups {}
    foreach load [lsort -index 0 $loads] {
      lassign $load pin place
      if {[case_distance $from $place] <= $reach_um} continue
      set joined 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex $groups $g] anchor pins
        if {[case_distance $anchor $place] <= $cluster_um} {
          lset groups $g 1 [concat $pins [list $pin]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $place [list $pin]]
      }
    }
    if {![llength $groups]} continue
    incr split

    foreach group $groups {
      lassign $group anchor pins
      set sx 0.0
      set sy 0.0
      foreach pin $pins {
        set inst [$block findInst [file dirname $pin]]
        lassign [$inst getLocation] x y
        set sx [expr {$sx + double($x) / $unit}]
        set sy [expr {$sy + double($y) / $unit}]
      }
      set to [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
      set length [case_distance $from $to]
      # a buffer beside the group, then one every reach_um back towards the driver
      set steps [expr {max(1, int(ceil($length / $reach_um)))}]
      set targets [get_pins $pins]
      for {set k $steps} {$k >= 1} {incr k -1} {
        set share [expr {$k == $steps ? 1.0 : double($k) / $steps}]
        set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
        set buffer [insert_buffer -buffer_cell BUFx6f_$flavor -load_pins $targets \
          -location [list $x $y] -buffer_name case_branch -net_name case_branch]
        incr inserted
        set targets [get_pins -of_objects $buffer -filter "direction == input"]
      }
      puts [format "case branch: %s, %d loads %.0f um from the driver, %d buffers" \
        [$net getName] [llength $pins] $length $steps]
    }
  }
  puts "case branch: [llength $nets] test-control nets, $split with loads beyond $reach_um um, $inserted buffers"
}
