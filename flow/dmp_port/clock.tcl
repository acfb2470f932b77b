# Clock tree settings of the partition

# core_clk enters on the west edge and tx_clk on the south edge. Both trees use
# SLVT buffers alone, and only through this list, so the logic keeps its own
# threshold mix.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_wire_layer M5

# skew within the partition (ps)
set clock_max_skew 60

# The platform prices clock wires at 51 ohm/um; the tree is routed on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

# SLVT stays dont_use for the logic, so it is freed for the tree alone
unset_dont_use [concat $clock_buffers $clock_root_buffer]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_dont_use [concat $clock_buffers $clock_root_buffer]
