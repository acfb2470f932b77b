# ECO settings of the top

# The trees are estimated at placement and routed later, so hold keeps a few ps in hand.
set hold_margin 5
set hold_buffer_area_limit 0.07

# setup slack kept for the routes to come (ps)
set setup_margin 10

# Hold repair may use the kit's delay cells, which the logic leaves out as weak
# drivers; one of them replaces two or three plain buffers.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
