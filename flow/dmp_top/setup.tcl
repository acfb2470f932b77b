# Settings of the top dmp_top, by stage

# floorplan
set partition_master dmp_port
set partition_count 8
set west_end 40.0
set partition_channel 8.0
set north_band 4.32
# The strip holds the SRAMs (28 um) and 2.16 um of clearance under the
# partitions, and leaves a band of about 13 um below the SRAMs for each port's
# rate-buffer logic and client output buffers. A 40 um strip left 8.8 um, and
# placement spilled that logic into the channels and the north rows.
set south_strip 45.36
set sram_clearance 2.16
set core_margin 1.08
set east_margin 4.32
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Partition corners go on a 1.728 x 2.16 um grid, the least common step of the
# vertical tracks (M1, M3, M5, M7) with the sites in x and of the rows and M4 in y,
# so that their pins land on the top's tracks.
set partition_step_x 1.728
set partition_step_y 2.16
set macro_halo 1.0

# pins
set edge_pin_layers {M3 M5}
set side_pin_layer M4

# power grid
set supply_pin_layer M9
set partition_grid_halo 0.5
# Supply bumps stand on the M9 straps of each rail 43.2 um apart along the
# block (the mesh has a strap between each two), in rows 50 um apart, and in
# staggered rows midway between those on the straps in between, so that each
# rail has a bump every 21.6 by 25 um. Each pad covers 16 um of its strap, with
# the supply entering at four points along it. The drop is judged at the
# typical corner's supply.
set bump_pitch 50.0
set bump_strap_pitch 43.2
set bump_stagger 1
set bump_pad 16.0
set bump_points 4
set supply_voltage 0.7

# test controls and the value that each mode's SDC holds them at, for the slew
# repair of their trees (flow/lib/case_slew.tcl)
set case_controls {func {test_mode 0 scan_en 0} shift {test_mode 1 scan_en 1}}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
# share of each layer's tracks that global routing leaves to the detailed router
set route_layer_adjustment 0.2
# The clock trunks run along the strip on M6, and each partition's clock branch
# up its channel on M7, since the horizontal layers over a partition are closed.
set clock_trunk_layer M6
set partition_branch_layer M7

# placement
# The SRAMs fill most of the strip's density bins, so a lower target pushes the
# rate-buffer logic out of the strip and into the rows under the north edge.
set place_density 0.85
set dont_use_cells {DFFHQx4_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
# setup slack kept at placement for the clock trees and routes to come (ps)
set place_setup_margin 20

# scan chains
set scan_chain_count 16
set scan_lockup_cell DLLx1_ASAP7_75t_R

# fill, and the cells without a timing view that the netlist leaves out
# The filler takes the threshold of its neighbours, so each threshold in use
# needs its own.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]

# M8 and M9 carry only the power mesh, and the kit's RC set leaves them without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
