# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster $scan_lockup_cell]
set input_buffer_master [$db findMaster $scan_input_buffer]

# The clock port at the root of a clock net, through the clock gates, so that the
# registers behind a gate count as the same tree as the ungated ones.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  error "scan stitch: no clock port found behind a clock net"
}

# Orders the flops of one clock tree in a chain's region: lanes of about 2 um
# from the bottom, west to east in the first and back in the next, so that the
# chain starts and ends at the west edge, where the scan pins are.
proc serpentine {flops} {
  set ys [lmap flop $flops { lindex $flop 2 }]
  set low [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $low + 1)}]
  set lanes [expr {max(2, 2 * int(round($height / [ord::microns_to_dbu 4.0])))}]
  set by_lane [dict create]
  foreach flop $flops {
    set lane [expr {min($lanes - 1, int(double([lindex $flop 2] - $low) / $height * $lanes))}]
    dict lappend by_lane $lane $flop
  }
  set ordered {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![dict exists $by_lane $lane]} {
      continue
    }
    set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -integer $direction -index 1 [dict get $by_lane $lane]]
  }
  return $ordered
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# A negative-level latch on the launching flop's clock net holds the data for
# the second half of the cycle, as at every change of clock tree.
proc lockup_latch {name data_net clock_net location} {
  global lockup_master
  set latch [odb::dbInst_create [ord::get_db_block] $lockup_master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set out [new_net ${name}_q]
  [$latch findITerm Q] connect $out
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $out
}

# output of a flop, made where the netlist leaves it open
proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net scan_open_[$inst getId]]
    $iterm connect $net
  }
  return $net
}

# flops by clock tree
set trees [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend trees [clock_root $clock_net] [list $inst $x $y $clock_net]
}

# Trees follow each other from the lowest mean height up, each sorted by
# height, and the list is cut into chains of equal length. A chain so holds one
# tree, or the top of one and the bottom of the next.
set ranked {}
dict for {tree flops} $trees {
  set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 2 }]] / double([llength $flops])}]
  lappend ranked [list $tree $mean]
}
set all_flops {}
foreach entry [lsort -real -index 1 $ranked] {
  set tree [lindex $entry 0]
  foreach flop [lsort -integer -index 2 [lsort -integer -index 1 [dict get $trees $tree]]] {
    lappend all_flops [linsert $flop end $tree]
  }
}
set flop_count [llength $all_flops]
if {$flop_count < $scan_chain_count} {
  error "scan stitch: $flop_count flops for $scan_chain_count chains"
}

# the shared tie of the scan inputs and the tie of scan_out go
set tie_net [$block findNet scan_tie_low]
set scan_out_buffers {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "scan stitch: scan_out\[$chain\] has no port buffer"
  }
  lappend scan_out_buffers $buffer
  set constant [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  if {[llength [$constant getITerms]] == 1} {
    set tie [[lindex [$constant getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $constant
  }
}

# chains
set report [open $reports/scan_chains.rpt w]
puts $report [format "%-5s %6s %-7s %-44s %-44s %s" chain length trees first_flop last_flop lockup_latches]
set lockup_count 0
set wire_length 0.0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set members [lrange $all_flops $first $last]

  # segments of one tree each, ordered within their own region
  set segments {}
  set segment {}
  foreach flop $members {
    if {[llength $segment] && [lindex $segment end 4] ne [lindex $flop 4]} {
      lappend segments $segment
      set segment {}
    }
    lappend segment $flop
  }
  lappend segments $segment

  # head: a buffer at the scan input pin
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head [new_net scan_chain${chain}_head]
  set buffer [odb::dbInst_create $block $input_buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $head
  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMax] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  # The head is timed from scan_in with no input delay against the tree's mean
  # arrival, whose reference register moves a few ps with the corners that a
  # session loads. A hold buffer keeps it met when sign-off loads one corner.
  set first [new_net scan_chain${chain}_first]
  set hold [odb::dbInst_create $block $input_buffer_master hold_scan_in_$chain]
  [$hold findITerm A] connect $head
  [$hold findITerm Y] connect $first
  $hold setLocation [$pin_box xMax] [$pin_box yMin]
  $hold setPlacementStatus PLACED

  set previous $first
  set previous_xy [list [$pin_box xMax] [$pin_box yMin]]
  set latches {}
  set trees_seen {}
  set previous_flop ""
  foreach segment $segments {
    set ordered [serpentine $segment]
    if {$previous_flop ne ""} {
      lassign $previous_flop inst x y clock_net
      set name scan_lockup_${chain}_[llength $latches]
      set previous [lockup_latch $name $previous $clock_net [list $x $y]]
      lappend latches "$name ([lindex $previous_flop 4] to [lindex $ordered 0 4])"
    }
    lappend trees_seen [lindex $ordered 0 4]
    foreach flop $ordered {
      lassign $flop inst x y
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set wire_length [expr {$wire_length + abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])}]
      set previous [flop_output $inst]
      set previous_xy [list $x $y]
      set previous_flop $flop
    }
    if {![info exists chain_first($chain)]} {
      set chain_first($chain) [[lindex $ordered 0 0] getName]
    }
  }

  # tail: a lockup latch on the last flop's clock, then the port buffer
  lassign $previous_flop inst x y clock_net
  set name scan_lockup_${chain}_[llength $latches]
  set tail [lockup_latch $name $previous $clock_net [list $x $y]]
  lappend latches "$name ([lindex $previous_flop 4] to scan_out)"
  [[lindex $scan_out_buffers $chain] findITerm A] connect $tail
  incr lockup_count [llength $latches]

  puts $report [format "%-5d %6d %-7s %-44s %-44s %s" $chain [llength $members] [join $trees_seen ,] \
    $chain_first($chain) [$inst getName] [join $latches {, }]]
}

# every scan input now takes its chain
if {$tie_net ne "NULL"} {
  if {[llength [$tie_net getITerms]] != 1} {
    error "scan stitch: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied low"
  }
  odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
  odb::dbNet_destroy $tie_net
}
global_connect

puts $report ""
puts $report [format "%d flops in %d chains of %d to %d, %d lockup latches, %.0f um of chain wire (Manhattan, flop to flop)" \
  $flop_count $scan_chain_count [expr {$flop_count / $scan_chain_count}] \
  [expr {($flop_count + $scan_chain_count - 1) / $scan_chain_count}] $lockup_count \
  [ord::dbu_to_microns [expr {round($wire_length)}]]]
dict for {tree flops} $trees {
  puts $report [format "%s: %d flops" $tree [llength $flops]]
}
close $report
puts [read [set file [open $reports/scan_chains.rpt]]][close $file]
