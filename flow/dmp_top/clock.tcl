# Clock tree settings of the top

# core_clk runs from the west pin along a trunk on M6 in the south strip, with a
# buffer about every 100 um, and branches to the partitions, the SRAM rows and
# the west end. Each tx_clk tree starts at its south pin.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_trunk_layer M6
set clock_trunk_buffer_spacing 100.0

# insertion budgets of the top's own tree (ps): 380 of the 640 ps for core_clk
set clock_insertion_budget 380
set cfg_clock_insertion_budget 760

# SRAM write and read ports are clocked ahead of the registers that feed them,
# which covers the SRAM's 50 ps hold at the fast corner
set sram_clock_advance 80
