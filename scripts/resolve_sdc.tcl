# Stand-alone SDC of a routed level, with the port budgets' reference pins written out
#
# Two steps. With RESOLVE_CORNER set to SS, TT or FF, a session with that corner's
# libraries alone writes every register's clock arrival for each clock that the SDC
# resolves, in sdc/arrivals_CORNER.txt. With several corners loaded in one session, a
# clock through the test clock muxes took latencies that mixed the corners, which put
# the pin up to 6 ps from a single corner's mean. With RESOLVE_CORNER=choose, the
# register nearest the mean at every corner is chosen from those files, and the SDCs
# are written.

set results $::env(RESULTS_DIR)
set constraints_dir [file dirname $::env(SDC_FILE)]
set helper $::env(SDC_DIR)/sdc.tcl
set layout $results/final.odb
set step $::env(RESOLVE_CORNER)
set corners {SS TT FF}
if {$step ni [concat $corners choose]} {
  error "resolve_sdc: RESOLVE_CORNER is $step, not one of $corners or choose"
}

# LIB_FILES holds the one corner's libraries (SS for the choosing step, which reads
# no arrival)
source flow/lib/platform.tcl
read_db $layout

set modes {func shift}
set corner [expr {$step eq "choose" ? "SS" : $step}]
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]
}
read_spef $results/final.spef
set ::clock_tree_built 1

# record of the helper's answers
# The SDC sources the helper, which defines at_mean_arrival anew each time, so
# the wrapper goes on after every source of that file.
set resolved {}
proc ::helper_at_mean_arrival {clock} {}
proc record_at_mean_arrival {command code result operation} {
  if {[file normalize [lindex $command end]] ne [file normalize $::helper] || $code != 0} {
    return
  }
  rename ::helper_at_mean_arrival ""
  rename ::at_mean_arrival ::helper_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set words [::helper_at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      error "resolve_sdc: $clock has no reference pin ($words), so its budgets would be ideal"
    }
    set pin [get_full_name [lindex $words 3]]
    if {[dict exists $::resolved $::mode $clock] && [dict get $::resolved $::mode $clock] ne $pin} {
      error "resolve_sdc: $clock resolved to [dict get $::resolved $::mode $clock] and to $pin in mode $::mode"
    }
    dict set ::resolved $::mode $clock $pin
    return $words
  }
}
trace add execution source leave record_at_mean_arrival

foreach mode $modes {
  read_sdc -mode $mode $constraints_dir/$mode.sdc
}
trace remove execution source leave record_at_mean_arrival

# pins behind a clock gate held open
# OpenSTA passes no rising edge through a clock gate whose enable is held at 1 by case
# analysis (the scan enable in shift mode), and then drops every budget that counts
# from a pin behind it without a message; the helper in OpenSTA leaves such registers
# out of its mean, while in this session they keep their arrivals. They are left out
# here too, so that the mean is the one that OpenSTA's sessions take, and no pin
# behind such a gate is chosen.
proc behind_held_gate {pin} {
  foreach cell [get_fanin -to [get_nets -of_objects [get_pins $pin]] -flat -only_cells -trace_arcs enabled] {
    if {[get_full_name $cell] eq "" || ![get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
      continue
    }
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $input] && [sta::pin_sim_logic_value $input] eq "1"} {
        return 1
      }
    }
  }
  return 0
}

if {[info commands ::clock_arrival::sinks] eq ""} {
  error "resolve_sdc: $helper no longer gives the registers' arrivals (::clock_arrival::sinks)"
}
file mkdir $results/sdc

# step 1: one corner's arrivals, a line "mode clock pin picoseconds" each
if {$step ne "choose"} {
  set out $results/sdc/arrivals_$step.txt
  set stream [open $out.[pid] w]
  set count 0
  foreach mode $modes {
    set_mode $mode
    dict for {clock pin} [dict get $resolved $mode] {
      set scenes [::clock_arrival::sinks $clock]
      if {![dict exists $scenes ${mode}_$step]} {
        error "resolve_sdc: $clock in mode $mode has no arrivals in the scene ${mode}_$step"
      }
      set held_nets {}
      set held 0
      dict for {sink latency} [dict get $scenes ${mode}_$step] {
        set name [get_full_name $sink]
        set net [get_full_name [get_nets -of_objects [get_pins $name]]]
        if {![dict exists $held_nets $net]} {
          dict set held_nets $net [behind_held_gate $name]
        }
        if {[dict get $held_nets $net]} {
          incr held
          continue
        }
        puts $stream [list $mode $clock $name [format %.4f $latency]]
        incr count
      }
      if {$held} {
        puts "resolve_sdc: $mode $clock: $held registers behind a clock gate held open left out at $step"
      }
    }
  }
  close $stream
  file rename -force $out.[pid] $out
  puts "resolve_sdc: wrote $out, $count arrivals at $step"
  exit 0
}

# step 2: the register nearest the mean at every corner
set sinks {}
foreach each_corner $corners {
  set file $results/sdc/arrivals_$each_corner.txt
  if {![file exists $file]} {
    error "resolve_sdc: no arrivals at $each_corner ($file)"
  }
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 4} {
      error "resolve_sdc: unreadable line in $file: $line"
    }
    lassign $line mode clock pin latency
    dict set sinks $mode $clock $each_corner $pin $latency
  }
  close $stream
}

# the largest distance of a pin from the mean over the corners, and each corner's
proc mean_distance {pin sinks means} {
  set largest 0.0
  set each {}
  dict for {corner pins} $sinks {
    if {![dict exists $pins $pin]} {
      return [list Inf {}]
    }
    set distance [expr {abs([dict get $pins $pin] - [dict get $means $corner])}]
    set largest [expr {max($largest, $distance)}]
    lappend each [format "%s %.1f" $corner $distance]
  }
  return [list $largest $each]
}

proc mean_of {pins} {
  expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}
}

set stated {}
foreach mode $modes {
  set_mode $mode
  dict for {clock helper_pin} [dict get $resolved $mode] {
    if {![dict exists $sinks $mode $clock]} {
      error "resolve_sdc: no arrivals of $clock in mode $mode"
    }
    set clock_sinks [dict get $sinks $mode $clock]
    set means {}
    foreach each_corner $corners {
      if {![dict exists $clock_sinks $each_corner]} {
        error "resolve_sdc: no arrivals of $clock in mode $mode at $each_corner"
      }
      dict set means $each_corner [mean_of [dict get $clock_sinks $each_corner]]
    }
    set ranked {}
    foreach candidate [dict keys [dict get $clock_sinks SS]] {
      lappend ranked [list [lindex [mean_distance $candidate $clock_sinks $means] 0] $candidate]
    }
    set pin ""
    set skipped 0
    foreach entry [lsort -real -index 0 [lsort -index 1 $ranked]] {
      if {[lindex $entry 0] == Inf} {
        break
      }
      if {![behind_held_gate [lindex $entry 1]]} {
        set pin [lindex $entry 1]
        break
      }
      incr skipped
    }
    if {$pin eq ""} {
      error "resolve_sdc: no register of $clock in mode $mode is timed at every corner and free of a clock gate held open"
    }
    dict set resolved $mode $clock $pin
    lassign [mean_distance $pin $clock_sinks $means] largest each
    dict set stated $mode $clock [format "# reference pin of %s: up to %.1f ps from the mean clock arrival (%s)" \
      $clock $largest [join $each ", "]]
    set mean_list [lmap {each_corner mean} $means { format "%s %.1f" $each_corner $mean }]
    set note [expr {$skipped ? ", after $skipped nearer behind a clock gate held open" : ""}]
    puts [format "resolve_sdc: %s %s -reference_pin %s, %.1f ps from the mean at most (%s)%s" \
      $mode $clock $pin $largest [join $each ", "] $note]
    puts [format "resolve_sdc: %s %s mean arrival of %d registers (%s)" $mode $clock \
      [dict size [dict get $clock_sinks SS]] [join $mean_list ", "]]
  }
}

# resolved copies
# A call whose clock name holds a variable (a loop over the ports) gets a table
# of the clocks that it resolved, looked up by the same name.

set digest [lindex [exec sha256sum $layout] 0]
foreach mode $modes {
  set source_file $constraints_dir/$mode.sdc
  set stream [open $source_file]
  set text [read $stream]
  close $stream
  if {![dict exists $resolved $mode]} {
    error "resolve_sdc: $source_file asked for no clock reference"
  }
  set pins [dict get $resolved $mode]

  set lines {}
  lappend lines "# Generated by scripts/resolve_sdc.tcl from $source_file and the layout $layout (sha256 [string range $digest 0 11])"
  lappend lines "# One register's clock pin stands for each clock's mean arrival at every corner; at a"
  lappend lines "# corner, budgets against it differ from budgets against that corner's mean by up to:"
  dict for {clock line} [dict get $stated $mode] {
    lappend lines $line
  }
  set used {}
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file] && [file normalize $file] eq [file normalize $helper]} {
      continue
    }
    while {[regexp -indices {\[at_mean_arrival\s+([^\]\s]+)\]} $line call name]} {
      set clock [string range $line {*}$name]
      if {[string first "\$" $clock] < 0} {
        if {![dict exists $pins $clock]} {
          error "resolve_sdc: $source_file asks for $clock, which was not resolved"
        }
        set words "\[list -clock $clock -reference_pin \[get_pins {[dict get $pins $clock]}\]\]"
        lappend used $clock
      } else {
        set pattern [regsub -all {\$\{?[A-Za-z_][A-Za-z0-9_]*\}?} $clock *]
        regexp {^\s*} $line indent
        set table {}
        dict for {candidate pin} $pins {
          if {[string match $pattern $candidate]} {
            append table "\n$indent    $candidate {$pin}"
            lappend used $candidate
          }
        }
        if {$table eq ""} {
          error "resolve_sdc: $source_file asks for $clock, and no resolved clock fits it"
        }
        set words "\[list -clock $clock -reference_pin \[get_pins \[dict get {$table\n$indent  } $clock\]\]\]"
      }
      set line [string replace $line {*}$call $words]
    }
    lappend lines $line
  }
  set unused {}
  foreach clock [dict keys $pins] {
    if {$clock ni $used} {
      lappend unused $clock
    }
  }
  if {[llength $unused]} {
    error "resolve_sdc: $source_file resolved [join $unused {, }] by no call that its text shows"
  }

  # every pin named must be found again by its own query
  dict for {clock pin} $pins {
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1 || [get_full_name $found] ne $pin} {
      error "resolve_sdc: get_pins {$pin} finds [llength $found] pins"
    }
  }

  # written aside and renamed, so that a reader never finds half a file
  set out $results/sdc/$mode.sdc
  set stream [open $out.[pid] w]
  puts $stream [join $lines "\n"]
  close $stream
  file rename -force $out.[pid] $out
  puts "resolve_sdc: wrote $out"
}
