# Insertion delay and skew of the functional clocks, sourced by the flat timing session

# targets (ps)
set insertion_limits {core_clk 640 cfg_clk 760 tx_clk 640}
set top_share_limit 440
set partition_share_limit 200
set partition_skew_limit 60
set level_skew_limit 120
set sram_lead {core_clk {135 35}}

# The figures are held at the slow corner and reported at the others. The skew
# across levels is held over the registers at SS and FF. The SRAM write ports
# are clocked early on purpose, as a group with a designed lead over the
# registers that feed them, which is held at FF (sram_lead: lead and tolerance).
set judged [expr {$corner eq "SS"}]

# sinks
# A sink's latency is taken midway between the early and late arrival of its clock's
# rising edge, which removes the 5% derates of the SDC. It is read from the timer's
# report by clock edge, since a pin's arrival property merges every clock and edge.
# Registers that drive a clock (the cfg_clk divider) are taps of the tree rather than
# sinks, and the SRAMs' clock pins count only for the skew across levels, since they are
# clocked early on purpose.
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2.0}]]
    }
  }
  return {}
}

set clock_taps {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach cell [get_fanin -to [get_property $clock sources] -only_cells -startpoints_only] {
      lappend clock_taps [get_full_name $cell]
    }
  }
}

set latency {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name [get_cells -of_objects $pin]] in $clock_taps} {
    continue
  }
  set arrival [clock_arrival $pin]
  if {[llength $arrival]} {
    dict lappend latency [lindex $arrival 0] [list [get_full_name $pin] [lindex $arrival 1]]
  }
}
set sram_latency {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *] \
  -filter "name == wclk || name == rclk"] {
  set arrival [clock_arrival $pin]
  if {[llength $arrival]} {
    dict lappend sram_latency [lindex $arrival 0] [lindex $arrival 1]
  }
}

# lead of each SRAM's write clock over the mean arrival at the registers that
# drive its write address, data and enable
set sram_leads {}
foreach sram [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *] {
  set clock_pin [get_pins -quiet [get_full_name $sram]/wclk]
  set port [clock_arrival $clock_pin]
  if {![llength $port]} {
    continue
  }
  set inputs [get_pins -quiet -of_objects $sram -filter "direction == input && name != wclk && name != rclk"]
  set sources {}
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set arrival [clock_arrival $pin]
      if {[llength $arrival] && [lindex $arrival 0] eq [lindex $port 0]} {
        lappend sources [lindex $arrival 1]
      }
    }
  }
  if {[llength $sources]} {
    set mean [expr {[tcl::mathop::+ {*}$sources] / double([llength $sources])}]
    dict lappend sram_leads [lindex $port 0] [expr {$mean - [lindex $port 1]}]
  }
}

proc spread {times} {
  if {![llength $times]} {
    return {0 0 0}
  }
  set sorted [lsort -real $times]
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# arrival at the first cells inside a partition's clock port
proc entry_arrival {copy port} {
  set times {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $copy/$port] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      set arrival [clock_arrival $pin]
      if {[llength $arrival]} {
        lappend times [lindex $arrival 1]
      }
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$times]
}

# figures per clock
set figures {}
foreach clock [lsort [dict keys $latency]] {
  set times [lmap entry [dict get $latency $clock] { lindex $entry 1 }]
  set srams [expr {[dict exists $sram_latency $clock] ? [dict get $sram_latency $clock] : {}}]

  # partitions that the clock reaches, and the top's share up to each one's clock port
  set reached {}
  foreach entry [dict get $latency $clock] {
    if {[regexp {^(u_port\d+)/} [lindex $entry 0] -> copy]} {
      dict lappend reached $copy [lindex $entry 1]
    }
  }
  set port [expr {$clock eq "core_clk" ? "core_clk" : "tx_clk"}]
  set top_share ""
  set inside 0.0
  dict for {copy copy_times} $reached {
    set entry [entry_arrival $copy $port]
    if {$entry ne ""} {
      set top_share [expr {$top_share eq "" ? $entry : max($top_share, $entry)}]
      set inside [expr {max($inside, [lindex [spread $copy_times] 1] - $entry)}]
    }
  }
  dict set figures $clock [dict create times $times srams $srams reached $reached top_share $top_share inside $inside]
}
if {![dict size $figures]} {
  judge "clock report $corner" 0 "no register is reached by a clock"
}

puts ""
if {!$routed} {
  # Before the tree the timer gives ideal clocks no latency to measure, so only the sinks
  # are listed.
  puts "note: clocks are ideal, so insertion delay, shares and skew are not measured"
  puts [format "%-10s %9s %10s %10s" clock registers sram_ports partitions]
  dict for {clock record} $figures {
    puts [format "%-10s %9d %10d %10d" $clock [llength [dict get $record times]] \
      [llength [dict get $record srams]] [dict size [dict get $record reached]]]
  }
  puts ""
  if {$judged} {
    judge "clock report $corner" 0 "clocks are ideal, so insertion delay, shares and skew are not measured"
  }
  return
}

puts [format "%-10s %9s %9s %9s %10s %9s %10s %12s" clock registers first_ps last_ps spread_ps sram_ps \
  top_share partition_ps]
dict for {clock record} $figures {
  lassign [spread [dict get $record times]] least most
  lassign [spread [concat [dict get $record times] [dict get $record srams]]] - - level_width
  set srams [dict get $record srams]
  set top_share [dict get $record top_share]
  puts [format "%-10s %9d %9.1f %9.1f %10.1f %9s %10s %12s" $clock [llength [dict get $record times]] \
    $least $most $level_width [expr {[llength $srams] ? [format %.1f [lindex [spread $srams] 0]] : "-"}] \
    [expr {$top_share eq "" ? "-" : [format %.1f $top_share]}] \
    [expr {$top_share eq "" ? "-" : [format %.1f [dict get $record inside]]}]]
}
puts ""
dict for {clock leads} $sram_leads {
  lassign [spread $leads] least most
  puts [format "SRAM write clock lead %s: %.1f to %.1f ps over %d SRAMs at %s" $clock $least $most \
    [llength $leads] $corner]
}
# what the leads buy: the SRAM inputs' worst hold and setup
set sram_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *] \
  -filter "direction == input && name != wclk && name != rclk"]
foreach side {min max} {
  set worst [find_timing_paths -path_delay $side -to $sram_inputs -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst]} {
    puts [format "SRAM inputs, worst %s slack at %s: %.1f ps at %s" [expr {$side eq "min" ? "hold" : "setup"}] \
      $corner [get_property [lindex $worst 0] slack] [get_full_name [get_property [lindex $worst 0] endpoint]]]
  }
}
if {$corner eq "FF"} {
  dict for {clock record} $figures {
    lassign [spread [dict get $record times]] least most
    judge "skew across levels $clock at FF" [expr {$most - $least <= $level_skew_limit}] \
      [format "%.1f ps over %d registers, target %d ps" [expr {$most - $least}] \
      [llength [dict get $record times]] $level_skew_limit]
  }
  dict for {clock target} $sram_lead {
    lassign $target lead tolerance
    if {![dict exists $sram_leads $clock]} {
      judge "SRAM write clock lead $clock" 0 "no SRAM write port found on $clock"
      continue
    }
    lassign [spread [dict get $sram_leads $clock]] least most
    judge "SRAM write clock lead $clock" [expr {$least >= $lead - $tolerance && $most <= $lead + $tolerance}] \
      [format "%.1f to %.1f ps over %d SRAMs at FF, target %d +/- %d ps" $least $most \
      [llength [dict get $sram_leads $clock]] $lead $tolerance]
  }
  puts ""
}
if {!$judged} {
  return
}

dict for {clock record} $figures {
  set times [dict get $record times]
  set srams [dict get $record srams]
  lassign [spread $times] least most
  lassign [spread [concat $times $srams]] - - level_width
  set kind [expr {[string match tx_clk_* $clock] ? "tx_clk" : $clock}]
  if {[dict exists $insertion_limits $kind]} {
    set limit [dict get $insertion_limits $kind]
    judge "insertion $clock" [expr {$most <= $limit}] \
      [format "%.1f ps at the latest register, target %d ps" $most $limit]
  }
  judge "skew across levels $clock" [expr {$most - $least <= $level_skew_limit}] \
    [format "%.1f ps over %d registers, target %d ps (%.1f ps with %d SRAM ports)" [expr {$most - $least}] \
    [llength $times] $level_skew_limit $level_width [llength $srams]]
  dict for {copy copy_times} [dict get $record reached] {
    lassign [spread $copy_times] - - copy_width
    judge "skew in $copy $clock" [expr {$copy_width <= $partition_skew_limit}] \
      [format "%.1f ps over %d registers, target %d ps" $copy_width [llength $copy_times] $partition_skew_limit]
  }
  if {$clock eq "core_clk"} {
    set top_share [dict get $record top_share]
    judge "top share $clock" [expr {$top_share ne "" && $top_share <= $top_share_limit}] \
      [expr {$top_share eq "" ? "no partition clock port found" : \
      [format "%.1f ps to the first cells inside the partitions, target %d ps" $top_share $top_share_limit]}]
    judge "partition share $clock" [expr {[dict get $record inside] <= $partition_share_limit}] \
      [format "%.1f ps inside the partitions, target %d ps" [dict get $record inside] $partition_share_limit]
  }
}
puts ""
