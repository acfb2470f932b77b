# Partition outline, pins, taps and power grid

source flow/lib/pins.tcl
source flow/lib/rate_buffer.tcl

set block [ord::get_db_block]

# outline
# The width is set by the nine SRAMs of the rate buffer under the partition in
# the top (about 100 um), so only the height follows from the synthesized cell
# area at the starting utilization, rounded up to the 2.16 um step. For example,
# 6,113 um2 of cells at 62% need 9,860 um2 of core, which is 101.4 um of rows over
# the 97.2 um core width, and the die becomes 99.36 x 103.68 um. That is close to
# square, so the partition needs no flatter shape.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$cell_area / $core_utilization / $core_width}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / $height_step) * $height_step}]
set die_height [format %.3f $die_height]
puts [format "outline: %.1f um2 of cells at %.0f%% over a %.2f um core: %.2f um of rows, die %.2f x %.2f um" \
  $cell_area [expr {100 * $core_utilization}] $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source flow/lib/tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# north edge: payload, by byte lane, with the byte count in the middle
set targets {}
set data_bits [ports_matching pld_data*]
set index 0
foreach port $data_bits {
  lappend targets [list $port [expr {($index + 0.5) * $die_width / [llength $data_bits]}]]
  incr index
}
foreach port [ports_matching pld_bytes*] {
  lappend targets [list $port [expr {$die_width / 2}]]
}
place_pins_by_target $targets north 0.5 [expr {$die_width - 0.5}] $edge_pin_layers

# west edge: clock, resets and test control
set west_ports [concat [ports_matching scan_in*] [ports_matching core_clk] [ports_matching *rst_n] \
  [ports_matching test_mode] [ports_matching scan_en] [ports_matching scan_out*]]
place_edge_pins $west_ports west 1.0 [expr {$die_height - 1.0}] $side_pin_layer

# south edge: every other port
# SRAM data bits face the pin channel of their SRAM, the client bus spreads
# over the width towards its pins under the partition, and address, enables,
# pointers, fill levels, configuration and events take the middle.
set strip_offset [sram_strip_offset $die_width]
set placed [concat [lmap entry $targets { lindex $entry 0 }] $west_ports]
set targets {}
set client_bits [ports_matching cli_data*]
set index 0
foreach port $client_bits {
  lappend targets [list $port [expr {($index + 0.5) * $die_width / [llength $client_bits]}]]
  incr index
}
foreach bus {wr_data rd_data} {
  foreach port [ports_matching ${bus}*] {
    regexp {\[([0-9]+)\]$} $port -> bit
    set channel [lindex [sram_slot [expr {$bit / $sram_word_bits}]] 2]
    lappend targets [list $port [expr {$strip_offset + $channel}]]
  }
}
set middle [expr {$strip_offset + [lindex [sram_slot 4] 2]}]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {$port ni $placed && [lsearch -exact -index 0 $targets $port] < 0} {
    lappend targets [list $port $middle]
  }
}
place_pins_by_target $targets south 0.5 [expr {$die_width - 0.5}] $edge_pin_layers

# taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance

# power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 2.88 -offset 0.732
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.352 -pitch 3.84 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
