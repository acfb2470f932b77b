# Stand-alone SDC of a routed level, with the port budgets' reference pins written out

set results $::env(RESULTS_DIR)
set constraints_dir [file dirname $::env(SDC_FILE)]
set helper $::env(SDC_DIR)/sdc.tcl
set layout $results/final.odb

source flow/lib/platform.tcl
foreach library [concat $::env(TYPICAL_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $library
}
read_db $layout

# scenes of both modes at SS, TT and FF
# The SRAM has a typical view only, so it serves every corner. The budgets are
# resolved over the three corners together, as the flow's closing stages do over
# theirs, so that one pin serves each corner's view.
set modes {func shift}
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_SS -mode $mode -liberty [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]
  define_scene ${mode}_TT -mode $mode -liberty [concat $::env(TYPICAL_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  define_scene ${mode}_FF -mode $mode -liberty [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)]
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
# OpenSTA and OpenROAD pass no rising edge through a clock gate whose enable is held
# at 1 by case analysis (the scan enable in shift mode), and then drop every budget
# that counts from a pin behind it without a message. Such a pin gives way to the
# register nearest the mean at every corner among those that no held gate feeds,
# which is the helper's own rule over the registers that remain.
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
    lappend each [format "%s %.1f" [lindex [split $corner _] end] $distance]
  }
  return [list $largest $each]
}

if {[info commands ::clock_arrival::sinks] eq ""} {
  error "resolve_sdc: $helper no longer gives the registers' arrivals (::clock_arrival::sinks)"
}
foreach mode $modes {
  set_mode $mode
  dict for {clock pin} [dict get $resolved $mode] {
    set sinks {}
    set means {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      dict set means $corner [::clock_arrival::mean $pins]
      dict for {sink latency} $pins {
        dict set sinks $corner [get_full_name $sink] $latency
      }
    }
    set note ""
    if {[behind_held_gate $pin]} {
      set ranked {}
      foreach candidate [dict keys [lindex $sinks 1]] {
        lappend ranked [list [lindex [mean_distance $candidate $sinks $means] 0] $candidate]
      }
      set replacement ""
      foreach entry [lsort -real -index 0 [lsort -index 1 $ranked]] {
        if {![behind_held_gate [lindex $entry 1]]} {
          set replacement [lindex $entry 1]
          break
        }
      }
      if {$replacement eq ""} {
        error "resolve_sdc: every register of $clock in mode $mode is behind a clock gate held open"
      }
      set note [format ", in place of %s (%.1f ps), which a held clock gate feeds" $pin \
        [lindex [mean_distance $pin $sinks $means] 0]]
      set pin $replacement
      dict set resolved $mode $clock $pin
    }
    lassign [mean_distance $pin $sinks $means] largest each
    set mean_list [lmap {corner mean} $means { format "%s %.1f" [lindex [split $corner _] end] $mean }]
    puts [format "resolve_sdc: %s %s -reference_pin %s, %.1f ps from the mean at most (%s)%s" \
      $mode $clock $pin $largest [join $each ", "] $note]
    puts [format "resolve_sdc: %s %s mean arrival of %d registers (%s)" $mode $clock \
      [dict size [lindex $sinks 1]] [join $mean_list ", "]]
  }
}

# resolved copies
# A call whose clock name holds a variable (a loop over the ports) gets a table
# of the clocks that it resolved, looked up by the same name.

file mkdir $results/sdc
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
