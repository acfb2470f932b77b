# Clock tree settings of the partition

# core_clk enters on the west edge and tx_clk on the south edge. Both trees use
# SLVT buffers alone, and only through this list, so the logic keeps its own
# threshold mix.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_wire_layer M5

# skew within the partition, and its share of the 640 ps core_clk insertion delay (ps)
set clock_max_skew 60
set clock_insertion_budget 240
