# Delay cells on input ports that the routed layout does not need
# Hold repair at global routing works on clock latencies estimated before the
# clock nets are routed. At the top they read about 20% long, and the repair put
# delay cells on payload inputs whose hold at FF the extracted layout meets
# without them, while setup at SS then fails. On the routed database each such
# cell becomes a plain buffer of the same width in place, or of the next width
# where the site beside it is free, as long as hold at FF keeps
# eco_input_hold_keep and the wiring stays whole; otherwise it is put back.

# the buffers that the port drives one after the other
proc input_chain {block port_name} {
  set chain {}
  set net [[$block findBTerm $port_name] getNet]
  while {$net ne "NULL"} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {![regexp {^(HB[0-9]|BUF)} [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $chain
}

# whether the instance can grow to the given width to the right in its row
proc room_beside {block inst width} {
  set box [$inst getBBox]
  set x0 [$box xMax]
  set x1 [expr {[$box xMin] + $width}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  if {$x1 > [$core xMax]} {
    return 0
  }
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] < $y && [$other_box yMax] > $y
        && [$other_box xMin] < $x1 && [$other_box xMax] > $x0} {
      return 0
    }
  }
  return 1
}

proc input_slack {port_name side scene} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -from [get_ports $port_name] \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

proc relax_input_delay_cells {pattern} {
  global eco_input_setup_target eco_input_hold_keep eco_input_setup_scene eco_input_hold_scene
  set block [ord::get_db_block]
  set db [ord::get_db]
  set_mode func

  # inputs below the setup target
  set late {}
  set ports [get_ports $pattern]
  foreach port $ports {
    if {[input_slack [get_full_name $port] max $eco_input_setup_scene] < $eco_input_setup_target} {
      lappend late [get_full_name $port]
    }
  }
  puts "input delay cells: [llength $late] of [llength $ports] inputs under $eco_input_setup_target ps of setup"

  set faults [check_wiring]
  set ::input_eco_swaps {}
  set swapped 0
  set kept 0
  foreach port_name $late {
    foreach inst [input_chain $block $port_name] {
      set old [$inst getMaster]
      if {![regexp {^HB([0-9])xp67_ASAP7_75t_(.*)$} [$old getName] -> size flavour]} {
        continue
      }
      # a buffer of the same width: HB2, HB3 and HB4 match BUFx2, BUFx3 and BUFx4
      # HB1 is narrower than any buffer, so it takes BUFx2 where the next site is free.
      set new [$db findMaster BUFx[expr {max($size, 2)}]_ASAP7_75t_$flavour]
      if {$new eq "NULL" || [$new getWidth] < [$old getWidth]} {
        continue
      }
      if {[$new getWidth] > [$old getWidth] && ![room_beside $block $inst [$new getWidth]]} {
        continue
      }
      # Port buffers are held from the placement on, so the hold is lifted for the swap.
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set hold_before [input_slack $port_name min $eco_input_hold_scene]
      $inst swapMaster $new
      set hold_after [input_slack $port_name min $eco_input_hold_scene]
      set faults_after [check_wiring]
      if {$hold_after < $eco_input_hold_keep || $faults_after > $faults} {
        $inst swapMaster $old
        $inst setDoNotTouch $held
        incr kept
        continue
      }
      $inst setDoNotTouch $held
      incr swapped
      dict set ::input_eco_swaps [$inst getName] [list $inst $old $held]
      puts [format "input delay cells: %s %s -> %s, hold %.1f -> %.1f ps, setup %.1f ps" $port_name \
        [$inst getName] [$new getName] $hold_before $hold_after [input_slack $port_name max $eco_input_setup_scene]]
    }
  }
  puts "input delay cells: $swapped made plain buffers, $kept kept for hold or wiring"

  # The wiring check follows metal alone, and a swapped cell's pin can still
  # miss the via that reached the old one, or a wider cell meet a wire that
  # crossed the free site. Extraction names such nets, and their cells go back,
  # until it runs clean.
  while {1} {
    set failed [catch {with_output_to_variable text {
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    }} message]
    set open {}
    foreach {all net_name} [regexp -all -inline {RCX-05[0-9]+\] Net (\S+) } $text] {
      lappend open $net_name
    }
    if {!$failed && ![llength $open]} {
      break
    }
    set restored 0
    dict for {name record} $::input_eco_swaps {
      lassign $record inst old held
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string map {\\ {}} [$net getName]] in $open} {
          $inst setDoNotTouch 0
          $inst swapMaster $old
          $inst setDoNotTouch $held
          dict unset ::input_eco_swaps $name
          incr restored
          break
        }
      }
    }
    puts "input delay cells: [llength $open] nets open after the swaps, $restored cells put back"
    if {!$restored} {
      error "input delay cells: extraction failed with no swapped cell to put back: $message $text"
    }
  }
  puts "input delay cells: [dict size $::input_eco_swaps] plain buffers stay"
  write_spef $::env(RESULTS_DIR)/eco_inputs.spef
  read_spef $::env(RESULTS_DIR)/eco_inputs.spef
}

# Partition clock pins that the tree leaves early
# Each partition's clock buffer hangs two levels up the trunk, and the wires to
# the channels differ, so some partitions' clock pins lead the others at SS.
# An early pin's buffer takes a slower threshold flavour of the same cell, whose
# pins are drawn alike, where that brings it closer to the latest pin.
proc pin_arrival {pin_name scene} {
  with_output_to_variable text { report_arrival -scene $scene [get_pins $pin_name] }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "partition clocks: no core_clk arrival at $pin_name"
  }
  expr {($early + $late) / 2.0}
}

proc balance_partition_clocks {buffer_pattern scene} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set_mode func
  set pins {}
  foreach name [lsort [lmap inst [get_cells $buffer_pattern] { get_full_name $inst }]] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach sink [[$iterm getNet] getITerms] {
          if {[$sink isInputSignal]} {
            dict set pins $name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
          }
        }
      }
    }
  }
  set target [tcl::mathfunc::max {*}[lmap {name pin} $pins { pin_arrival $pin $scene }]]
  dict for {name pin} $pins {
    set inst [$block findInst $name]
    set before [pin_arrival $pin $scene]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base flavour]} {
      continue
    }
    set best [$inst getMaster]
    set best_gap [expr {$target - $before}]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach slower [lrange {SL L R} [expr {[lsearch {SL L R} $flavour] + 1}] end] {
      set master [$db findMaster ${base}_ASAP7_75t_$slower]
      if {$master eq "NULL" || [pin_shapes $master] ne [pin_shapes [$inst getMaster]]} {
        continue
      }
      $inst swapMaster $master
      set gap [expr {$target - [pin_arrival $pin $scene]}]
      if {abs($gap) < abs($best_gap)} {
        set best $master
        set best_gap $gap
      }
    }
    $inst swapMaster $best
    $inst setDoNotTouch $held
    puts [format "partition clocks: %s %s, %.1f -> %.1f ps at %s (latest %.1f)" $name [$best getName] \
      $before [pin_arrival $pin $scene] $pin $target]
  }
}

# Delay cells on the last late paths
# A delay cell on a path that still misses setup takes a faster flavour of the
# same cell, whose pins are drawn alike, where hold through it keeps its margin
# in every mode at the fast corner.
proc hold_through {pin} {
  set worst 1e9
  foreach mode {func shift} {
    set_mode $mode
    set paths [find_timing_paths -path_delay min -scenes ${mode}_FF -through $pin -group_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  set_mode func
  return $worst
}

proc speed_up_delay_cells {setup_scene target keep} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set_mode func
  set done {}
  set late [find_timing_paths -path_delay max -scenes $setup_scene -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $target]
  puts "late delay cells: [llength $late] endpoints under $target ps of setup"
  foreach path $late {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq "" || [get_full_name $cell] in $done} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || ![regexp {^(HB[0-9]xp67)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base flavour]} {
        continue
      }
      lappend done [get_full_name $cell]
      set output [get_pins [get_full_name $cell]/Y]
      set old [$inst getMaster]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set best $old
      foreach faster [lrange {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}] end] {
        set master [$db findMaster ${base}_ASAP7_75t_$faster]
        if {$master eq "NULL" || [pin_shapes $master] ne [pin_shapes $old]} {
          continue
        }
        $inst swapMaster $master
        if {[hold_through $output] >= $keep} {
          set best $master
        }
      }
      $inst swapMaster $best
      $inst setDoNotTouch $held
      if {$best ne $old} {
        puts [format "late delay cells: %s %s -> %s, hold through it %.1f ps" [get_full_name $cell] \
          [$old getName] [$best getName] [hold_through $output]]
      }
    }
  }
}

# Payload input buffers that meet the partition's hold too closely
# The top leaves the payload's nets to no hold repair, so an input whose hold at
# FF stays under the target after the routes takes a slower flavour of its own
# buffers, whose pins are drawn alike, as long as its setup at SS keeps setup_keep.
proc slow_early_inputs {pattern hold_target setup_keep} {
  global eco_input_setup_scene eco_input_hold_scene
  set block [ord::get_db_block]
  set db [ord::get_db]
  set_mode func
  set slowed 0
  set short 0
  foreach port [get_ports $pattern] {
    set port_name [get_full_name $port]
    if {[input_slack $port_name min $eco_input_hold_scene] >= $hold_target} {
      continue
    }
    incr short
    foreach inst [input_chain $block $port_name] {
      if {[input_slack $port_name min $eco_input_hold_scene] >= $hold_target} {
        break
      }
      if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base flavour]} {
        continue
      }
      set old [$inst getMaster]
      set best $old
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach slower [lrange {SL L R} [expr {[lsearch {SL L R} $flavour] + 1}] end] {
        set master [$db findMaster ${base}_ASAP7_75t_$slower]
        if {$master eq "NULL" || [pin_shapes $master] ne [pin_shapes $old]} {
          continue
        }
        $inst swapMaster $master
        if {[input_slack $port_name max $eco_input_setup_scene] < $setup_keep} {
          break
        }
        set best $master
        if {[input_slack $port_name min $eco_input_hold_scene] >= $hold_target} {
          break
        }
      }
      $inst swapMaster $best
      # A buffer already at the slowest flavour may take the delay cell of its width,
      # from the fastest flavour on.
      if {[input_slack $port_name min $eco_input_hold_scene] < $hold_target
          && [regexp {^BUFx([234])_ASAP7_75t_(SL|L|R)$} [$best getName] -> size last]} {
        set buffer $best
        foreach delay_flavour {SL L R} {
          set delay [$db findMaster HB${size}xp67_ASAP7_75t_$delay_flavour]
          if {$delay eq "NULL" || [$delay getWidth] != [$buffer getWidth]} {
            continue
          }
          $inst swapMaster $delay
          if {[input_slack $port_name max $eco_input_setup_scene] < $setup_keep} {
            break
          }
          set best $delay
          if {[input_slack $port_name min $eco_input_hold_scene] >= $hold_target} {
            break
          }
        }
        $inst swapMaster $best
        if {$best ne $buffer} {
          lappend ::early_input_delays [list $inst $old]
        }
      }
      $inst setDoNotTouch $held
      if {$best ne $old} {
        incr slowed
        puts [format "early inputs: %s %s %s -> %s, hold %.1f ps, setup %.1f ps" $port_name [$inst getName] \
          [$old getName] [$best getName] [input_slack $port_name min $eco_input_hold_scene] \
          [input_slack $port_name max $eco_input_setup_scene]]
      }
    }
  }
  puts "early inputs: $short inputs under $hold_target ps of hold, $slowed buffers slowed"

  # A delay cell's pins are drawn apart from the buffer's, so extraction names any
  # net that the swap left open, and that cell goes back.
  if {![info exists ::early_input_delays] || ![llength $::early_input_delays]} {
    return
  }
  set failed [catch {with_output_to_variable text {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }} message]
  set open {}
  foreach {all net_name} [regexp -all -inline {RCX-05[0-9]+\] Net (\S+) } $text] {
    lappend open $net_name
  }
  set restored 0
  foreach record $::early_input_delays {
    lassign $record inst old
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string map {\\ {}} [$net getName]] in $open} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $old
        $inst setDoNotTouch $held
        incr restored
        break
      }
    }
  }
  puts "early inputs: [llength $::early_input_delays] delay cells, [llength $open] nets open, $restored put back"
  if {$failed && !$restored} {
    error "early inputs: extraction failed with no delay cell to put back: $message"
  }
  write_spef $::env(RESULTS_DIR)/eco_early_inputs.spef
  read_spef $::env(RESULTS_DIR)/eco_early_inputs.spef
}

# Payload input buffers with hold to spare
# Flat timing reads some payload bits' setup a few ps worse than the partition's
# view does, where the partition pads the short path inside. Every payload input
# buffer whose hold at FF keeps hold_keep with the fastest flavour of its cell
# takes that flavour.
proc speed_up_inputs {pattern hold_keep} {
  global eco_input_hold_scene
  set block [ord::get_db_block]
  set db [ord::get_db]
  set_mode func
  set faster 0
  foreach port [get_ports $pattern] {
    set port_name [get_full_name $port]
    foreach inst [input_chain $block $port_name] {
      if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base flavour]} {
        continue
      }
      set old [$inst getMaster]
      set master [$db findMaster ${base}_ASAP7_75t_SL]
      if {$master eq "NULL" || [pin_shapes $master] ne [pin_shapes $old]} {
        continue
      }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $master
      if {[input_slack $port_name min $eco_input_hold_scene] < $hold_keep} {
        $inst swapMaster $old
      } else {
        incr faster
      }
      $inst setDoNotTouch $held
    }
  }
  puts "fast inputs: $faster payload input buffers take SLVT"
}
