# Top outline, partitions, SRAM strip, pins, taps and power grid

source flow/lib/pins.tcl
source flow/lib/rate_buffer.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# outline
# The partitions stand in a row along the north edge, above a strip that holds
# each one's SRAMs, rate-buffer logic and output buffers. The west end holds the
# register file, the clock divider, test clock control and reset synchronizers.
set partition [$db findMaster $partition_master]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set first_x [snap $west_end $partition_step_x]
set pitch [snap [expr {$partition_width + $partition_channel}] $partition_step_x]
set partition_y [snap $south_strip $partition_step_y]
set strip_offset [sram_strip_offset $partition_width]
set last_x [expr {$first_x + ($partition_count - 1) * $pitch}]
set die_width [expr {ceil(($last_x + $partition_width - min(0, $strip_offset) + $east_margin) / 0.432) * 0.432}]
set die_height [expr {$partition_y + $partition_height + $north_band}]
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
puts [format "outline: partitions %.2f x %.2f um at a pitch of %.3f um (channels %.3f um), die %.2f x %.2f um (%.1f:1)" \
  $partition_width $partition_height $pitch [expr {$pitch - $partition_width}] $die_width $die_height \
  [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source flow/lib/tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# partitions
for {set n 0} {$n < $partition_count} {incr n} {
  set x [format %.3f [expr {$first_x + $n * $pitch}]]
  place_macro -macro_name u_port$n -location [list $x $partition_y] -orientation R0 -exact
  [$block findInst u_port$n] setPlacementStatus FIRM
}

# The channels between partitions keep no rows. The rate-buffer logic belongs
# in the strip under its partition, and soft blockages there still let repair
# and legalization scatter it beside the partitions, 50 um from its pins.
cut_rows -halo_width_x [expr {($pitch - $partition_width) / 2 + 0.1}] -halo_width_y $macro_halo

# SRAMs
# SRAM k of port n is u_rbuf<n>.u_sram<k>. Each is placed so that its pin column
# lies on an M5 track, and its bottom on the M4 grid that its pins follow.
set sram_y [expr {floor(($partition_y - $sram_clearance - $sram_height) / 0.048) * 0.048}]
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {u_rbuf([0-9]+)\.u_sram([0-9]+)\.} [$inst getName] -> n k]} {
    error "SRAM [$inst getName] belongs to no rate buffer"
  }
  lassign [sram_slot $k] slot_x orientation
  set x [expr {$first_x + $n * $pitch + $strip_offset + $slot_x}]
  set pin_x [expr {$orientation eq "R0" ? $x + 0.012 : $x + $sram_width - 0.012}]
  set x [expr {$x + [snap [expr {$pin_x - 0.012}] 0.048] + 0.012 - $pin_x}]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $sram_y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr srams
}
puts "placed $srams SRAMs"

# SRAM pin channels
# A soft blockage keeps global placement out of each channel and the gap above
# it, so that the wires to the pins find room; buffers may still go there.
for {set n 0} {$n < $partition_count} {incr n} {
  set strip_x [expr {$first_x + $n * $pitch + $strip_offset}]
  foreach k {0 2 4 6 8} {
    set channel_centre [expr {$strip_x + [lindex [sram_slot $k] 2]}]
    create_blockage -soft -region [list \
      [expr {$channel_centre - $sram_pin_channel / 2}] $sram_y \
      [expr {$channel_centre + $sram_pin_channel / 2}] $partition_y]
  }
}

# north edge: payload of port n right above its partition pins
# south edge: client bus and tx clock of port n right below its partition pins
foreach {edge pattern} {north {^pld([0-9]+)_(.*)$} south {^cli([0-9]+)_(.*)$|^tx_clk_([0-9]+)$}} {
  set targets {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp $pattern $port -> n rest clock_port]} {
      continue
    }
    if {$clock_port ne ""} {
      set n $clock_port
      set pin tx_clk
    } else {
      set pin [string range $port 0 2]_$rest
    }
    set iterm [[$block findInst u_port$n] findITerm $pin]
    dict lappend targets $n [list $port [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]]
  }
  dict for {n entries} $targets {
    set x [expr {$first_x + $n * $pitch}]
    place_pins_by_target $entries $edge [expr {$x + 0.5}] [expr {$x + $partition_width - 0.5}] $edge_pin_layers
  }
}

# west edge: register port, interrupt, clocks, reset and test control
set west_ports {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(pld|cli)[0-9]+_|^tx_clk_[0-9]+$} $port]} {
    lappend west_ports $port
  }
}
set west_ports [lsort -dictionary $west_ports]
place_edge_pins $west_ports west 2.0 [expr {$die_height - 2.0}] $side_pin_layer

# taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
# M1 and M2 rails, M5 and M6 straps outside the partitions (and over the SRAMs,
# whose M4 supply pins they join), M7 straps over everything, and an M8 and M9
# mesh that carries the current along the block, with the pins on M9.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 2.88 -offset 0.732
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.352 -pitch 3.84 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.96 -pitch 10.368 -offset 2.0
# The partitions' 40 mW each flows from the bumps over this mesh, whose metal is
# no thicker than M6 (about 0.4 ohm a square); with M8 at 21.6 um and M9 at
# 43.2 um, the drop at sign-off was 4.1% between the bump rows inside the
# partitions. M9 now runs at half the bump pitch, with bumps on every other
# strap, and M8 at half its pitch and 1.8 um wide (the deck allows 2 um).
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 2.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch [expr {$bump_strap_pitch / 2}] -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts and the pdngen default packs them closer;
# V8 cuts at the default pitch break the GDS wires.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

# The core grid's M6 straps stop short of each partition: ended at its edge, they
# came 8 nm from the partition's own M6 supply shapes at its corners.
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE -halo $partition_grid_halo
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
pdngen
