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
