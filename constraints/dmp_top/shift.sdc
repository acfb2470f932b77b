# dmp_top, scan shift mode (ps, fF)

# scan_clk, onto every tree through the test clock muxes
create_clock -name scan_clk -period 4000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test controls
# Shift mode holds test mode and scan enable high: the clock muxes pass scan_clk, the
# reset synchronizers are bypassed, and every scan cell takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan chains, a quarter of the scan_clk period on each side
set_input_delay {*}$scan -max 1000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# functional ports, with their functional budgets
# The client PCS and the register master shift their own chains while these
# outputs move and take nothing from them, so the outputs' hold bound is eased
# by 300 ps in this mode. Their setup bound stays.
set_input_delay {*}$scan -max 260 [get_ports {pld*_data* pld*_bytes*}]
set_input_delay {*}$scan -min 0 [get_ports {pld*_data* pld*_bytes*}]
# The payload goes straight to the partitions' payload pins, and inside them only
# to scan flops' data inputs and clock gates' enables, which scan_en at 1 masks:
# it is captured nowhere in this mode. The false path inside scan_clk rests on
# scripts/shift_capture.tcl, run on both levels' final netlists
# (make check-shift-capture).
set_false_path -from [get_ports {pld*_data* pld*_bytes*}]
set_output_delay {*}$scan -max 500 [get_ports {cli*_data* cli*_valid}]
set_output_delay {*}$scan -min 300 [get_ports {cli*_data* cli*_valid}]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set_input_delay {*}$scan -max 680 $axi_inputs
set_input_delay {*}$scan -min 0 $axi_inputs
set_output_delay {*}$scan -max 680 $axi_outputs
set_output_delay {*}$scan -min 300 $axi_outputs
set_output_delay {*}$scan -max 1035.93 [get_ports cfg_phase]
set_output_delay {*}$scan -min 300 [get_ports cfg_phase]

# asynchronous reset
# With the synchronizers bypassed, rst_n drives every domain's reset directly. The tester
# changes it only between shifts and holds it while the chains shift, so it is bounded to
# three quarters of a scan_clk period, which leaves the tester the quarter period that the
# scan ports have, and has no hold check. It crosses the die to the east partitions and
# then clears their tx reset stages, whose outputs fan out to the tx registers' resets.
set_max_delay 3000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
