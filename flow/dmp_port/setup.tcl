# Settings of the partition dmp_port, by stage

# floorplan
set core_utilization 0.62
set die_width 99.36
set core_margin 1.08
set row_height 0.27
set height_step 2.16
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set edge_pin_layers {M3 M5}
set side_pin_layer M4

# power grid
set supply_pin_layer M6

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
# share of each layer's tracks that global routing leaves to the detailed router
set route_layer_adjustment 0.2

# placement
set place_density 0.72
set dont_use_cells {DFFHQx4_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# scan chains
set scan_chain_count 16
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_input_buffer BUFx2_ASAP7_75t_R

# fill in each threshold's flavour, which the cells beside it ask for, and the
# cells without a timing view that the netlist leaves out
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]
