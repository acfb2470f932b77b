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

# placement
set place_density 0.80
set dont_use_cells {DFFHQx4_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
