# ECO settings of the top

# The trees are estimated at placement and routed later, so hold keeps a few ps in hand.
set hold_margin 3

# setup slack kept for the routes to come (ps)
set setup_margin 20

# kit delay cells, which hold repair alone may use
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# setup slack that the threshold swaps on the routed database aim for (ps)
# Flat timing, one corner at a time as sign-off times, read core_clk paths up to
# 16 ps worse than this stage's report with both corners loaded.
set eco_setup_margin 20

# On the routed database the late paths' cells may also take SLVT: the register
# bus and the rate buffers' fill counts missed setup at sign-off by up to 9 ps,
# where LVT alone left the repair nothing to gain.
set eco_fast_flavours {SL}

# payload inputs whose delay cells the routed layout does not need
set eco_input_ports {pld*}
set eco_input_setup_scene func_SS
set eco_input_hold_scene func_FF
set eco_input_setup_target 30
set eco_input_hold_keep 10

# payload input buffers that keep this much hold at FF (ps) take SLVT for setup
set eco_input_fast_hold_keep 12

# payload inputs whose hold at FF the partition's view meets by less than this (ps)
# take slower buffers, keeping this much setup at SS (ps)
set eco_input_hold_target 4
set eco_input_setup_keep 3

# partitions' clock buffers, which may take a slower flavour to meet the latest pin
set eco_partition_clock_buffers {partition_clock_*}

# delay cells on paths still under this setup slack (ps) may take a faster flavour
set eco_delay_cell_target 3
