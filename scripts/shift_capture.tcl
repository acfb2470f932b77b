# Proof of the shift mode's false path from the payload inputs
#
# In shift mode scan_en is held at 1, so every scan flop takes its scan input and
# every clock gate is open whatever its enable does. The payload inputs are then
# captured nowhere, provided that everything they reach is a scan flop's data
# input or a clock gate's enable, each with its scan enable on the scan_en tree
# at its true sense. This script walks the final netlist from the given input
# ports through combinational cells and fails on any other endpoint: a flop
# without scan, a latch, a scan input, a memory pin, an output port, or a scan
# enable that does not follow scan_en.
#
# Environment: RESULTS_DIR (final.odb), CAPTURE_FROM (port name patterns),
# SCAN_ENABLE (the port), CAPTURE_BLOCK_PINS (pin patterns of hardened blocks
# that their own run of this check covers), and CAPTURE_MUTANT=1 to break one
# scan enable first, which must make the check fail.

set results $::env(RESULTS_DIR)
source flow/lib/platform.tcl
read_db $results/final.odb
set block [ord::get_db_block]

set from_patterns $::env(CAPTURE_FROM)
set enable_port $::env(SCAN_ENABLE)
set block_pins [expr {[info exists ::env(CAPTURE_BLOCK_PINS)] ? $::env(CAPTURE_BLOCK_PINS) : {}}]

proc master_of {iterm} { [[$iterm getInst] getMaster] getName }
proc is_inverting {master} { string match INV* $master }
proc is_buffer {master} { regexp {^(BUF|HB)} $master }

# the scan_en tree: each net with its sense (1 where it carries scan_en, 0 where
# it carries its complement), through buffers and inverters only
set enable_bterm [$block findBTerm $enable_port]
if {$enable_bterm eq "NULL"} {
  error "shift capture: no port $enable_port"
}
set sense [dict create [[$enable_bterm getNet] getName] 1]
set queue [list [$enable_bterm getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set value [dict get $sense [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [master_of $iterm]
    if {![is_buffer $master] && ![is_inverting $master]} continue
    set out [[$iterm getInst] findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set out_net [$out getNet]
    set out_value [expr {[is_inverting $master] ? 1 - $value : $value}]
    if {[dict exists $sense [$out_net getName]]} {
      if {[dict get $sense [$out_net getName]] != $out_value} {
        error "shift capture: [$out_net getName] carries scan_en at both senses"
      }
      continue
    }
    dict set sense [$out_net getName] $out_value
    lappend queue $out_net
  }
}
puts "shift capture: the $enable_port tree has [dict size $sense] nets"

proc enable_follows {inst pin} {
  global sense
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  set name [[$iterm getNet] getName]
  expr {[dict exists $sense $name] && [dict get $sense $name] == 1}
}

# the input ports' nets
set start {}
foreach bterm [$block getBTerms] {
  foreach pattern $from_patterns {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend start [$bterm getNet]
      break
    }
  }
}
if {![llength $start]} {
  error "shift capture: no port matches $from_patterns"
}

# forward through combinational cells from the ports
proc walk {start} {
  global block_pins enable_port
  upvar flops flops
  set flops {}
  set seen [dict create]
  foreach net $start { dict set seen [$net getName] 1 }
  set queue $start
  set counts [dict create flop_data 0 gate_enable 0 block_pin 0 cells 0]
  set faults {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]] > 1 || ([llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getIoType] eq "OUTPUT")} {
      lappend faults "[$net getName] reaches an output port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        set covered 0
        foreach pattern $block_pins {
          if {[string match $pattern $pin]} { set covered 1 }
        }
        if {$covered} {
          dict incr counts block_pin
        } else {
          lappend faults "[$inst getName]/$pin ($master) is a block or memory pin"
        }
      } elseif {[string match SDFH* $master]} {
        if {$pin ne "D"} {
          lappend faults "[$inst getName]/$pin is a scan flop's $pin"
        } elseif {![enable_follows $inst SE]} {
          lappend faults "[$inst getName]/D: its scan enable does not follow $enable_port"
        } else {
          dict incr counts flop_data
          lappend flops $inst
        }
      } elseif {[string match ICG* $master]} {
        if {$pin ne "ENA"} {
          lappend faults "[$inst getName]/$pin is a clock gate's $pin"
        } elseif {![enable_follows $inst SE]} {
          lappend faults "[$inst getName]/ENA: its test enable does not follow $enable_port"
        } else {
          dict incr counts gate_enable
        }
      } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        lappend faults "[$inst getName]/$pin ($master) is a register without scan"
      } else {
        dict incr counts cells
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set out_net [$out getNet]
            if {![dict exists $seen [$out_net getName]]} {
              dict set seen [$out_net getName] 1
              lappend queue $out_net
            }
          }
        }
      }
    }
  }

  return [list $counts $faults]
}

lassign [walk $start] counts faults

# the mutant: the scan enable of the first flop that the walk reached is taken
# off the tree, and the walk is made again
if {[info exists ::env(CAPTURE_MUTANT)] && $::env(CAPTURE_MUTANT)} {
  if {![llength $flops]} {
    error "shift capture: no flop to break for the mutant"
  }
  set inst [lindex $flops 0]
  set se [$inst findITerm SE]
  $se disconnect
  $se connect [odb::dbNet_create $block shift_capture_mutant]
  puts "shift capture: mutant, [$inst getName]/SE taken off $enable_port"
  lassign [walk $start] counts faults
}

puts [format "shift capture: %d ports, %d cells passed through, %d flop data inputs, %d clock gate enables, %d block pins covered by the block's own check" \
  [llength $start] [dict get $counts cells] [dict get $counts flop_data] [dict get $counts gate_enable] [dict get $counts block_pin]]
foreach fault [lrange $faults 0 19] {
  puts "shift capture: FAULT $fault"
}
if {[llength $faults]} {
  puts "shift capture: FAIL, [llength $faults] endpoints could capture in shift mode"
  exit 1
}
if {![dict get $counts flop_data] && ![dict get $counts block_pin]} {
  puts "shift capture: FAIL, the ports reach no endpoint at all"
  exit 1
}
puts "shift capture: PASS"
