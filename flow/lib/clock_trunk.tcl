# Balanced clock trunk along a row of taps

# The trunk runs from its root to the middle of its taps and splits there into
# two halves, each again to the middle of its taps, down to one buffer a tap.
# Every tap so lies behind the same length of wire and the same number of
# buffers. Buffers stand at most trunk_spacing apart on each run. Each node is
# kept in trunk_nodes as {net x depth}, so that other loads can hang on the
# trunk at a chosen depth.
set trunk_nodes {}

# one buffer of the trunk at x, y (um); returns its output net, which takes a
# name of its own, since a netlist holds nets and cells under one name space
proc trunk_buffer {name input_net x y} {
  global trunk_master
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_master] $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# buffers from x0 to x1 at height y, the last one at x1; returns the last net
proc trunk_run {name net x0 x1 y depth} {
  global trunk_spacing trunk_nodes
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $trunk_spacing - 1e-6)))}]
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / $count}]
    set net [trunk_buffer ${name}_$k $net $x $y]
    incr depth
    lappend trunk_nodes [list $net $x $depth]
  }
  return [list $net $depth]
}

# Builds the trunk from net at x (um) to the taps, given as {name x}, and
# returns a dictionary from each tap's name to its net.
proc trunk_split {name net x y taps {depth 0}} {
  set taps [lsort -real -index 1 $taps]
  if {[llength $taps] == 1} {
    lassign [lindex $taps 0] tap tap_x
    return [dict create $tap [lindex [trunk_run $name $net $x $tap_x $y $depth] 0]]
  }
  set middle [expr {([lindex $taps 0 1] + [lindex $taps end 1]) / 2.0}]
  lassign [trunk_run $name $net $x $middle $y $depth] net depth
  set half [expr {[llength $taps] / 2}]
  dict merge \
    [trunk_split ${name}w $net $middle $y [lrange $taps 0 [expr {$half - 1}]] $depth] \
    [trunk_split ${name}e $net $middle $y [lrange $taps $half end] $depth]
}

# the trunk node nearest to x at a depth
proc trunk_node {x depth} {
  global trunk_nodes
  set best ""
  foreach node $trunk_nodes {
    lassign $node net node_x node_depth
    if {$node_depth == $depth && ($best eq "" || abs($node_x - $x) < abs([lindex $best 1] - $x))} {
      set best $node
    }
  }
  if {$best eq ""} {
    error "clock trunk: no node at depth $depth"
  }
  return [lindex $best 0]
}

# moves load pins from their net to another
proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

