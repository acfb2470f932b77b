# Placement regions: each port's strip under its partition, and the west end

# Registers are found by the names that synthesis keeps: a port's rate buffer,
# register station and tx_clk clock mux and reset synchronizer go to the strip
# under that port's partition, the bus turn to the last strip, and the register
# file, divider and the other reset synchronizers to the west end. Gates take
# the region of the registers that they feed, the first region that reaches
# them where two do, and port buffers that of their pin: a client output to its
# port's strip, and a west pin to the west end. Payload input buffers belong to
# the rows along the north edge, outside every region.
#
# The placer keeps every cell outside a group out of all regions, so the
# regions hold only during global placement and are taken away after it.
# Otherwise repair buffers on strip nets could go only to the rows along the
# north edge.
set block [ord::get_db_block]
set last_port [expr {$partition_count - 1}]

proc region_of_name {name} {
  global last_port
  if {[regexp {^u_(rbuf|csr)([0-9]+)\.} $name -> unit n]} {
    return port$n
  }
  if {[regexp {^u_clkrst\.u_tx_(rst|mux)([0-9]+)\.} $name -> unit n]} {
    return port$n
  }
  if {[string match u_regbus_turn.* $name]} {
    return port$last_port
  }
  if {[regexp {^u_(regs|clkrst)\.} $name]} {
    return west
  }
  return ""
}

proc is_register {master} {
  regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]
}

# region boxes (um)
# A strip runs from the core's south edge up to its partition, and sideways to
# the middle of the channels beside it. The west end takes the full height up to
# the middle of the channel before the first partition.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set outlines {}
for {set n 0} {$n < $partition_count} {incr n} {
  set outline [[$block findInst u_port$n] getBBox]
  lappend outlines [lmap edge [list [$outline xMin] [$outline yMin] [$outline xMax]] { ord::dbu_to_microns $edge }]
}
set boxes {}
for {set n 0} {$n < $partition_count} {incr n} {
  lassign [lindex $outlines $n] west_edge south_edge east_edge
  if {$n == 0} {
    set west_bound [expr {$west_edge - $partition_channel / 2}]
    dict set boxes west [list $core_left $core_bottom $west_bound $core_top]
  } else {
    set west_bound [expr {([lindex $outlines [expr {$n - 1}] 2] + $west_edge) / 2}]
  }
  if {$n == $last_port} {
    set east_bound $core_right
  } else {
    set east_bound [expr {($east_edge + [lindex $outlines [expr {$n + 1}] 0]) / 2}]
  }
  dict set boxes port$n [list $west_bound $core_bottom $east_bound $south_edge]
}

# members by name
set owner [dict create]
set seeds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set region [region_of_name [$inst getName]]
  if {$region eq ""} {
    continue
  }
  dict set owner $inst $region
  lappend seeds $inst
}

# port buffers
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || $port in {VDD VSS}} {
    continue
  }
  if {[string match pld* $port]} {
    set region north
  } elseif {[regexp {^cli([0-9]+)_|^tx_clk_([0-9]+)$} $port -> n clock_port]} {
    set region port[expr {$n ne "" ? $n : $clock_port}]
  } else {
    set region west
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![dict exists $owner $inst]} {
      dict set owner $inst $region
      if {$region ne "north"} {
        lappend seeds $inst
      }
    }
  }
}

# gates that drive a port's partition and SRAMs
# Such a gate feeds no register of the top, and outside the regions it could go
# only to the rows along the north edge.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^u_port([0-9]+)$|^u_rbuf([0-9]+)\.} [$inst getName] -> n sram_port]} {
    continue
  }
  set region port$n$sram_port
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && ![[$source getMaster] isBlock] && ![dict exists $owner $source]} {
        dict set owner $source $region
        lappend seeds $source
      }
    }
  }
}

# members by fan-in
# The data inputs of each named cell and port buffer are followed back through
# gates, up to registers, macros and ports. Clock, scan enable and scan
# input pins are left, since their trees and chains are built later.
foreach seed $seeds {
  set region [dict get $owner $seed]
  set front [list $seed]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set master [$source getMaster]
          if {[$master isBlock] || [is_register $master] || [dict exists $owner $source]} {
            continue
          }
          dict set owner $source $region
          lappend next $source
        }
      }
    }
    set front $next
  }
}

# regions and groups
set members [dict create]
dict for {inst region} $owner {
  dict lappend members $region $inst
}
dict for {region box} $boxes {
  lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
  set placement_region [odb::dbRegion_create $block strip_$region]
  odb::dbBox_create $placement_region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $placement_region strip_$region]
  set count 0
  if {[dict exists $members $region]} {
    foreach inst [dict get $members $region] {
      $group addInst $inst
      incr count
    }
  }
  puts [format "region %-6s %7.2f %6.2f %7.2f %6.2f um: %5d cells" $region {*}$box $count]
}
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]
      && (![dict exists $owner $inst] || [dict get $owner $inst] eq "north")} {
    dict incr free [$master getName]
  }
}
puts "cells in no region: $free"

