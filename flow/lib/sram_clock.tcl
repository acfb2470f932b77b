# SRAM clock pins: taken off before the trees are built, hung on a small tree of
# their own after

# The tree builder would put the SRAMs on a tree of their own, balanced against
# nothing, so their clock pins leave the clock nets first and return on buffers
# beside the partition's clock pin.

# Takes one clock pin of every SRAM off its net; returns a dictionary from the
# port number to the pins.
proc sram_clock_detach {pin} {
  global sram_master
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    if {![regexp {^u_rbuf([0-9]+)\.} [$inst getName] -> n]} {
      error "SRAM [$inst getName] belongs to no rate buffer"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    dict lappend pins $n $iterm
  }
  return $pins
}

proc sram_clock_buffer {name input_net master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input_net
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $out
}

# Each clock pin loads 25 fF, so the pins of one row take two levels: a driver
# in the middle of the row and one buffer below each pin channel, which serves
# the SRAMs facing it. All stand in the rows below the SRAMs.
proc sram_clock_attach {name net iterms master} {
  set channels {}
  set bottom ""
  foreach iterm $iterms {
    set x [lindex [$iterm getAvgXY] 1]
    set key ""
    foreach channel [dict keys $channels] {
      if {abs($channel - $x) < [ord::microns_to_dbu 6.0]} {
        set key $channel
      }
    }
    if {$key eq ""} {
      set key $x
    }
    dict lappend channels $key $iterm
    set row_bottom [[[$iterm getInst] getBBox] yMin]
    set bottom [expr {$bottom eq "" ? $row_bottom : min($bottom, $row_bottom)}]
  }
  set y [expr {$bottom - [ord::microns_to_dbu 2.0]}]
  set xs [dict keys $channels]
  set middle [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set row_net [sram_clock_buffer $name $net $master $middle $y]
  set index 0
  dict for {x pins} $channels {
    set channel_net [sram_clock_buffer ${name}_$index $row_net $master $x $y]
    foreach iterm $pins {
      $iterm connect $channel_net
    }
    incr index
  }
  return $row_net
}
