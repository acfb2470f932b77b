# Scan chains of the top, stitched by location after global placement

# Chain k runs from scan_in[k] through chain k of every partition, west to east,
# which the RTL joins already. From the last partition's scan_out[k] it collects
# the top's own flops region by region back west, and ends at scan_out[k]. In
# each region the flops of one clock tree follow each other, so the chain changes
# tree only between these groups, each time through a lockup latch.
set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster $scan_lockup_cell]
set last_port [expr {$partition_count - 1}]

# The functional clock behind a flop's clock pin: a clock port, or the divider
# for cfg_clk. Clock gates, buffers and the test clock muxes are passed.
proc clock_tree_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* { set input CLK }
      AO22* { set input A1 }
      DFF* { return cfg_clk }
      default { set input A }
    }
    set net [[$driver findITerm $input] getNet]
  }
  error "scan stitch: no clock found for [$inst getName]"
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# A latch that is open while the launching flop's clock is low holds the data
# for the second half of the cycle.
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

proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net scan_open_[$inst getId]]
    $iterm connect $net
  }
  return $net
}

# regions from east to west: the strips under the partitions, then the west end
set region_edges {}
for {set n $last_port} {$n >= 0} {incr n -1} {
  set outline [[$block findInst u_port$n] getBBox]
  lappend region_edges port$n [expr {[$outline xMin] - [ord::microns_to_dbu [expr {$partition_channel / 2}]]}]
}
lappend region_edges west [expr {-1 << 40}]

proc region_at {x} {
  global region_edges
  foreach {region west_edge} $region_edges {
    if {$x >= $west_edge} {
      return $region
    }
  }
}

# flops by region and tree
# A synchronizer's first stage stays out of the chains, so that it drives its
# second stage alone. Its scan input takes its data input, so that it needs no
# tie cell and shifts what it samples anyway. The database keeps the brackets
# of a bus bit escaped in the name.
set groups [dict create]
set left_out 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {_sync\.stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    incr left_out
    continue
  }
  lassign [$inst getLocation] x y
  set tree [clock_tree_of $inst]
  dict lappend groups [list [region_at $x] $tree] [list $inst $x $y [[$inst findITerm CLK] getNet]]
}

# Within a region the tx_clk flops come first, then core_clk, then cfg_clk, so a
# chain changes tree at most twice in a strip.
proc tree_rank {tree} {
  if {[string match tx_clk_* $tree]} {
    return 0
  }
  return [expr {$tree eq "core_clk" ? 1 : 2}]
}
set ordered_groups {}
foreach {region west_edge} $region_edges {
  set keys {}
  dict for {key flops} $groups {
    if {[lindex $key 0] eq $region} {
      lappend keys [list $key [tree_rank [lindex $key 1]]]
    }
  }
  foreach entry [lsort -integer -index 1 $keys] {
    lappend ordered_groups [lindex $entry 0]
  }
}

# Each group is cut into one lane per chain by height, and each lane runs east
# to west, so chain k keeps to about the same height along the block.
set segments [dict create]
foreach key $ordered_groups {
  set flops [lsort -integer -index 2 [lsort -integer -index 1 [dict get $groups $key]]]
  set count [llength $flops]
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set lane [lrange $flops [expr {$chain * $count / $scan_chain_count}] \
      [expr {($chain + 1) * $count / $scan_chain_count - 1}]]
    if {[llength $lane]} {
      dict lappend segments $chain [list [lindex $key 1] [lsort -integer -decreasing -index 1 $lane]]
    }
  }
}

set report [open $reports/scan_chains.rpt w]
puts $report [format "%-5s %-24s %6s %8s  %s" chain head top_flops lockups trees]
set lockup_count 0
set flop_count 0
set wire_length 0.0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {

  # head: the last partition's chain output
  set head_iterm [[$block findInst u_port$last_port] findITerm "scan_out\[$chain\]"]
  set previous [$head_iterm getNet]
  if {$previous eq "NULL"} {
    set previous [new_net scan_chain${chain}_head]
    $head_iterm connect $previous
  }
  set previous_xy [$head_iterm getAvgXY]
  set previous_xy [lrange $previous_xy 1 2]
  set previous_flop ""
  set previous_tree ""
  set trees {}
  set latches 0
  set length 0

  foreach segment [dict get $segments $chain] {
    lassign $segment tree flops
    if {$previous_flop ne "" && $tree ne $previous_tree} {
      lassign $previous_flop inst x y clock_net
      set previous [lockup_latch scan_lockup_${chain}_$latches $previous $clock_net [list $x $y]]
      incr latches
    }
    if {$tree ne $previous_tree} {
      lappend trees $tree
    }
    foreach flop $flops {
      lassign $flop inst x y
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set wire_length [expr {$wire_length + abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])}]
      set previous [flop_output $inst]
      set previous_xy [list $x $y]
      set previous_flop $flop
      incr length
    }
    set previous_tree $tree
  }

  # tail: a lockup latch on the last flop's clock, then the output's port buffer
  lassign $previous_flop inst x y clock_net
  set tail [lockup_latch scan_lockup_${chain}_$latches $previous $clock_net [list $x $y]]
  incr latches
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [$iterm getInst]
    }
  }
  if {$port_driver eq "" || ![string match BUF* [[$port_driver getMaster] getName]]} {
    error "scan stitch: scan_out\[$chain\] has no port buffer"
  }
  set constant [[$port_driver findITerm A] getNet]
  [$port_driver findITerm A] disconnect
  [$port_driver findITerm A] connect $tail
  if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$constant getITerms] 0] getInst]
    odb::dbNet_destroy $constant
  }

  incr lockup_count $latches
  incr flop_count $length
  puts $report [format "%-5d %-24s %6d %8d  %s" $chain "u_port$last_port/scan_out\[$chain\]" $length $latches [join $trees ,]]
}
# every scan input now takes a chain or its own data input
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
  if {[llength [$tie_net getITerms]] != 1} {
    error "scan stitch: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied low"
  }
  odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
  odb::dbNet_destroy $tie_net
}
global_connect

puts $report ""
puts $report "Each chain first passes chain k of u_port0 to u_port$last_port (scan_in\[k\] to u_port0, then partition to partition)."
puts $report [format "%d top flops in %d chains, %d lockup latches, %.0f um of chain wire in the top (Manhattan, flop to flop)" \
  $flop_count $scan_chain_count $lockup_count [ord::dbu_to_microns [expr {round($wire_length)}]]]
puts $report "$left_out synchronizer first stages left out of the chains"
foreach key $ordered_groups {
  puts $report [format "%-6s %-10s %5d flops" {*}$key [llength [dict get $groups $key]]]
}
close $report
puts [read [set file [open $reports/scan_chains.rpt]]][close $file]
