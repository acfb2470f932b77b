# Clock trees of the top

# core_clk enters at the west and must reach all eight partitions at the same
# time, since the payload budget counts from the mean arrival. Its trunk runs on
# M6 along the strip below the SRAMs, with a buffer at most every 110 um, to the
# middle of the block and splits there into balanced halves down to one tap per
# partition, at the foot of the channel west of it. The tree builder then grows
# each tap's tree over the strip's registers, and the first tap's tree reaches
# the west end too. The partition's clock pin and its SRAMs' write ports hang
# higher on the trunk than the tap, so the SRAMs are clocked earlier than the
# partition's registers by about the partition's insertion delay. Each tx_clk
# tree starts at its south pin.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_buffer_spacing 110.0
# Trunk wires twice as wide and as far apart as the default took 35 ps off the
# way to the furthest tap, and four times as wide another 25 ps.
set clock_trunk_width 0.128
set clock_wire_layer M5
set clock_max_skew 40
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set case_slew_margin 25

# heights of the two trunks in the strip below the SRAMs (um)
set core_trunk_y 12.0
set scan_trunk_y 8.0

# cfg_clk comes a clock-to-output, an inverter, the test mux and its own tree
# after the divider's clock, so the divider hangs on a trunk buffer of its own
# depth and takes a run back west, and its registers land among the west end's
# core_clk registers. The trunk is mostly wire and slows by a quarter from FF
# to SS, while the divider and the mux take more than twice as long, so cfg_clk
# leads core_clk by about 150 ps more at FF than at SS. On the second buffer
# the register bus from cfg_clk to core_clk took 230 ps of hold buffers at FF
# and then missed setup at SS by 200 ps, and on the third by 55 ps. Deeper
# nodes lie further west, so the way to the divider grows no longer below the
# fourth, and a few buffers at its end take it the rest of the way.
set divider_depth 4
set divider_lead 2

# The strips' registers hang this many buffers below their taps, and the
# partitions' clock pins and the SRAM write ports this many trunk buffers above
# them. The payload's budget counts from the top's mean register, whose tree
# and the partitions' own trees must then meet: with the pins one buffer above
# and the registers one below, the top's registers came 100 ps after the
# partitions' at SS, the payload missed setup, and the top's share up to the
# partitions' pins was 400 ps, over its 380 ps.
set register_lead 0
set partition_lead 2

# In shift mode the core_clk trees take scan_clk at the root, and the tx_clk
# and cfg_clk muxes take it from the scan trunk's taps behind these many
# buffers, so that the trees meet and the crossings between them need no hold
# buffers. With four buffers ahead of the tx_clk muxes and none ahead of
# cfg_clk's, the tx_clk registers came 90 ps after the core_clk registers at FF
# and the cfg_clk registers 65 ps before them.
set scan_lead 0
set cfg_scan_lead 4

source flow/lib/rate_buffer.tcl
source flow/lib/clock_trunk.tcl
source flow/lib/sram_clock.tcl

set block [ord::get_db_block]
set trunk_master $clock_trunk_buffer
set trunk_spacing $clock_trunk_buffer_spacing

# The platform prices clock wires at 51 ohm/um; the leaves are routed on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer
unset_dont_use [concat $clock_buffers $clock_root_buffer]

# places (um)
proc inst_x {inst} {
  ord::dbu_to_microns [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
}
proc inst_y {inst} {
  ord::dbu_to_microns [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
}

# Strips end in the middle of the channels beside their partition, and the
# west end lies west of the first.
set strip_bounds {}
for {set n 0} {$n < $partition_count} {incr n} {
  lappend strip_bounds [ord::dbu_to_microns [[[$block findInst u_port$n] getBBox] xMin]]
}
proc strip_of {x} {
  global strip_bounds partition_channel
  set strip west
  set n 0
  foreach west_edge $strip_bounds {
    if {$x >= $west_edge - $partition_channel / 2} {
      set strip port$n
    }
    incr n
  }
  return $strip
}

# Each test clock mux goes next to its clock pin: 50 um of port wire before a
# kept AO22x2 cost 50 ps.
proc move_next_to_pin {inst port} {
  set pin_box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  $inst setLocation [$pin_box xMin] [$pin_box yMin]
  $inst setPlacementStatus PLACED
}
move_next_to_pin [$block findInst u_clkrst.u_core_mux.u_mux] core_clk
for {set n 0} {$n < $partition_count} {incr n} {
  move_next_to_pin [$block findInst u_clkrst.u_tx_mux$n.u_mux] tx_clk_$n
}

# SRAM clock pins
set sram_write_pins [sram_clock_detach wclk]
set sram_read_pins [sram_clock_detach rclk]

# core_clk sinks by strip
set core_mux [$block findInst u_clkrst.u_core_mux.u_mux]
set core_net [[$core_mux findITerm Y] getNet]
set cfg_mux [$block findInst u_clkrst.u_cfg_mux.u_mux]

# the divider flop, behind the inverter that gives its true output
set input_pin [$cfg_mux findITerm A1]
while {1} {
  foreach iterm [[$input_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set divider [$iterm getInst]
    }
  }
  if {[string match DFF* [[$divider getMaster] getName]]} {
    break
  }
  set input_pin [$divider findITerm A]
}
set core_sinks {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {$iterm eq [$core_mux findITerm Y] || $inst eq $divider} {
    continue
  }
  if {[regexp {^u_port([0-9]+)$} [$inst getName] -> n]} {
    dict lappend core_sinks port$n $iterm
  } else {
    dict lappend core_sinks [strip_of [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]] $iterm
  }
}

# core_clk trunk
set trunk_nodes {}
set core_root [trunk_buffer core_clk_root $core_net [inst_x $core_mux] [inst_y $core_mux]]
# Each tap stands at the foot of the channel west of its partition, right below
# the partition's clock pin, so that the branch to the pin runs straight up the
# channel. The horizontal layers over a partition are closed to the top.
set taps {}
for {set n 0} {$n < $partition_count} {incr n} {
  lappend taps [list port$n [expr {[lindex $strip_bounds $n] - $partition_channel / 2}]]
}
set core_taps [trunk_split core_clk_trunk $core_root [inst_x $core_mux] $core_trunk_y $taps]
set tap_depth [tcl::mathfunc::max {*}[lmap node $trunk_nodes { lindex $node 2 }]]
proc driver_input_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  error "clock trunk: [$net getName] has no driver"
}
set tap_parents {}
dict for {tap net} $core_taps {
  for {set k 0} {$k < $partition_lead} {incr k} {
    set net [driver_input_net $net]
  }
  dict set tap_parents $tap $net
}

# The registers' lead below each tap, and the west end on the first partition's
# tap, whose tree reaches it.
set west_x [expr {[lindex $strip_bounds 0] / 2}]
dict for {tap net} $core_taps {
  set tap_x [expr {[lindex $strip_bounds [string range $tap 4 end]] - $partition_channel / 2}]
  for {set k 1} {$k <= $register_lead} {incr k} {
    set net [trunk_buffer core_clk_${tap}_lead_$k $net $tap_x $core_trunk_y]
  }
  dict set core_taps $tap $net
}
dict set core_taps west [dict get $core_taps port0]
dict for {strip iterms} $core_sinks {
  move_loads $iterms [dict get $core_taps $strip]
}
dict unset core_taps west

# divider
set divider_node [trunk_node $west_x $divider_depth]
set divider_node_x [lindex [lsearch -inline -index 0 $trunk_nodes $divider_node] 1]
set divider_net [lindex [trunk_run divider_clock $divider_node $divider_node_x [inst_x $divider] $core_trunk_y \
  $divider_depth] 0]
for {set k 1} {$k <= $divider_lead} {incr k} {
  set divider_net [trunk_buffer divider_clock_lead_$k $divider_net [inst_x $divider] $core_trunk_y]
}
move_loads [list [$divider findITerm CLK]] $divider_net
set trunk_nets [concat [list $core_root] [lmap node $trunk_nodes { lindex $node 0 }]]

# scan_clk trunk
# In shift mode scan_clk drives every tree through its test mux. The tx_clk and
# cfg_clk muxes take it over a trunk of the same build as core_clk's, so that
# the trees stay in step in shift mode too, where the crossings between them are
# timed as plain paths.
set scan_net [[$block findBTerm scan_clk] getNet]
set trunk_nodes {}
set taps {}
for {set n 0} {$n < $partition_count} {incr n} {
  set tx_mux($n) [$block findInst u_clkrst.u_tx_mux$n.u_mux]
  lappend taps [list tx$n [inst_x $tx_mux($n)]]
}
set scan_root [trunk_buffer scan_clk_root $scan_net [inst_x $core_mux] [inst_y $core_mux]]
set scan_taps [trunk_split scan_clk_trunk $scan_root [inst_x $core_mux] $scan_trunk_y $taps]

for {set n 0} {$n < $partition_count} {incr n} {
  set net [dict get $scan_taps tx$n]
  for {set k 1} {$k <= $scan_lead} {incr k} {
    set net [trunk_buffer scan_clk_tx${n}_lead_$k $net [inst_x $tx_mux($n)] $scan_trunk_y]
  }
  move_loads [list [$tx_mux($n) findITerm B1]] $net
}
# cfg_clk's mux takes scan_clk from the first partition's tap, as the west
# end's core_clk registers do.
set net [dict get $scan_taps tx0]
for {set k 1} {$k <= $cfg_scan_lead} {incr k} {
  set net [trunk_buffer scan_clk_cfg_lead_$k $net [inst_x $cfg_mux] $scan_trunk_y]
}
move_loads [list [$cfg_mux findITerm B1]] $net
move_loads [list [$core_mux findITerm B1]] $scan_net

# Placement buffered scan_clk as a plain signal, since the functional mode has
# no clock on it; those buffers now drive nothing.
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && ![llength [$out getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      set swept 1
    }
  }
}
set trunk_nets [concat $trunk_nets [list $scan_root] [lmap node $trunk_nodes { lindex $node 0 }]]

# The trunks keep their buffers, and their runs keep to M6. The taps are left to
# the tree builder, whose nets would take the layer over.
set tap_nets [concat [dict values $core_taps] [dict values $scan_taps] [list $divider_net]]
set runs {}
foreach net $trunk_nets {
  if {$net ni $tap_nets} {
    lappend runs [$net getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
set_net_routing -layers $clock_trunk_layer [get_nets $runs]
create_ndr -name clock_trunk -width "$clock_trunk_layer $clock_trunk_width" -spacing "$clock_trunk_layer $clock_trunk_width"
foreach net $runs {
  assign_ndr -ndr clock_trunk -net $net
}

# trees below the taps
# Each net behind a clock gate is listed too, since the builder grows trees only
# on the nets that it is given.
# The gated trees are built first, so that the trees above them count their
# insertion delay. Built in one pass, the registers behind the gates came 60 to
# 80 ps after the others.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_nets [lmap net [dict values $core_taps] { $net getName }]
lappend tree_nets [[[$cfg_mux findITerm Y] getNet] getName]
for {set n 0} {$n < $partition_count} {incr n} {
  lappend tree_nets [[[$tx_mux($n) findITerm Y] getNet] getName]
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# partition and SRAM clocks
# Each partition's clock pin takes a buffer of its own on its tap, at the foot
# of the channel, and a wire straight up the channel on M7. Left to the tree
# builder, the pin's buffer stood under the partition's edge, and the wire
# estimate ran round the partition to the pin. The SRAM write ports hang on the
# tap too, through a driver for the row and one buffer per pin channel, so they
# lead the partition's registers by about its own insertion delay. The read
# ports hang on the tx_clk mux in the same way.
set branch_y [expr {[ord::dbu_to_microns [[[$block findInst u_rbuf0.u_sram0.u_mem] getBBox] yMin]] - 1.5}]
set branch_nets {}
for {set n 0} {$n < $partition_count} {incr n} {
  set clock_pin [[$block findInst u_port$n] findITerm core_clk]
  $clock_pin disconnect
  set branch_net [trunk_buffer partition_clock_$n [dict get $tap_parents port$n] \
    [expr {[lindex $strip_bounds $n] - $partition_channel / 2}] $branch_y]
  $clock_pin connect $branch_net
  lappend branch_nets [$branch_net getName]

  sram_clock_attach sram_write_clock_$n [dict get $tap_parents port$n] [dict get $sram_write_pins $n] $sram_clock_buffer
  sram_clock_attach sram_read_clock_$n [[$tx_mux($n) findITerm Y] getNet] [dict get $sram_read_pins $n] \
    $sram_clock_buffer
}
set_net_routing -layers $partition_branch_layer [get_nets $branch_nets]
set_dont_touch [get_cells {sram_write_clock_* sram_read_clock_* partition_clock_* core_clk_*_lead_* scan_clk_*_lead_* divider_clock_lead_*}]

detailed_placement
set_dont_use [concat $clock_buffers $clock_root_buffer]

# The scan enable and test mode nets moved with the muxes and the tree's
# buffers, and after routing 170 of their pins broke the slew limit at
# sign-off, so they are buffered again with room for the routes.
repair_design -case_ports -slew_margin $case_slew_margin

# payload inputs
# The partitions pad the payload's short paths against its hold (specification,
# section Partition port budgets). Padded here too, ahead of the fan-out, a
# byte count's way to the gearbox's clock gate missed setup by 27 ps in flat
# timing, so hold repair leaves the payload's nets and input buffers alone.
# The byte counts' input buffers take the fastest flavour of their footprint.
foreach port [get_ports {pld*_data* pld*_bytes*}] {
  set port_net [get_nets -of_objects $port]
  set_dont_touch $port_net
  foreach load [get_pins -quiet -of_objects $port_net -filter "direction == input"] {
    set buffer [get_cells -of_objects $load]
    set master [[sta::sta_to_db_inst $buffer] getMaster]
    if {[string match pld*_bytes* [get_full_name $port]] && [regexp {^(BUFx[0-9a-z]+_ASAP7_75t_)[RL]$} [$master getName] -> stem]} {
      [sta::sta_to_db_inst $buffer] swapMaster [[ord::get_db] findMaster ${stem}SL]
    }
    set_dont_touch $buffer
    foreach output [get_pins -of_objects $buffer -filter "direction == output"] {
      set_dont_touch [get_nets -of_objects $output]
    }
  }
}
