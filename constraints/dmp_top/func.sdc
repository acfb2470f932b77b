# dmp_top, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 677.97 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk, core_clk divided by two
# The divided clock is created on the output of its test clock mux, not on the divider
# register, because the tree builder fails on a clock defined at a register output.
set cfg_mux_out [get_pins -hierarchical u_clkrst?u_cfg_mux?u_mux/Y]
if {[llength $cfg_mux_out] != 1} {
  error "cfg_clk: expected one clock mux output, found [llength $cfg_mux_out]"
}
create_generated_clock -name cfg_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 $cfg_mux_out
set_clock_uncertainty -setup 40 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# tx_clk_0 .. tx_clk_7, 781.25 MHz plus 100 ppm
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name tx_clk_$port -period 1279.87 [get_ports tx_clk_$port]
  set_clock_uncertainty -setup 38 [get_clocks tx_clk_$port]
  set_clock_uncertainty -hold 8 [get_clocks tx_clk_$port]
}

# test controls
# In functional mode the test clock muxes pass the functional clocks, the reset
# synchronizers drive their domains, and scan is off. Shift mode holds both at 1.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# north payload
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 260 [get_ports {pld*_data* pld*_bytes*}]
set_input_delay {*}$core -min 0 [get_ports {pld*_data* pld*_bytes*}]

# south client outputs
foreach port {0 1 2 3 4 5 6 7} {
  set tx [at_mean_arrival tx_clk_$port]
  set_output_delay {*}$tx -max 500 [get_ports "cli${port}_data* cli${port}_valid"]
  set_output_delay {*}$tx -min 0 [get_ports "cli${port}_data* cli${port}_valid"]
}

# west register port, interrupt and cfg_clk phase
set cfg [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set_input_delay {*}$cfg -max 680 $axi_inputs
set_input_delay {*}$cfg -min 0 $axi_inputs
set_output_delay {*}$cfg -max 680 $axi_outputs
set_output_delay {*}$cfg -min 0 $axi_outputs

# The master takes cfg_phase on core_clk at the edge after ours, so the block, the
# chip's route and the master's setup share one core_clk period. This delay leaves the
# block 320 ps of the cfg_clk period.
set_output_delay {*}$cfg -max 1035.93 [get_ports cfg_phase]
set_output_delay {*}$cfg -min 0 [get_ports cfg_phase]

# asynchronous reset
# rst_n reaches the clear pins of the reset synchronizers from the west pin to the east
# end of the die. It is bounded to 2 ns, about three core_clk cycles: each synchronizer
# holds its domain two or more edges after it sees the release, and the release order is
# kept by the chained synchronizers, not by this arrival. It has no hold check because
# each synchronizer samples its release afresh.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports
set_input_delay {*}$core -max 1000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 1000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# crossings between core_clk and each tx_clk
# They meet only in the rate buffers: Gray pointers and Gray event counts, level
# synchronizers, and the held words of the configuration handshake. Each path is bounded
# to one core_clk period, so that the bits of a code or a word land within a cycle of each
# other, and has no hold check because a synchronizer samples it afresh.
foreach port {0 1 2 3 4 5 6 7} {
  set_max_delay 677.97 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk_$port]
  set_max_delay 677.97 -ignore_clock_latency -from [get_clocks tx_clk_$port] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk_$port]
  set_false_path -hold -from [get_clocks tx_clk_$port] -to [get_clocks core_clk]
}

# scan chains, once the flow has stitched them
# With scan_en low the chains carry no data, yet the timer follows each scan output into
# the next scan input, also where a chain changes clock at a lockup latch or passes between
# partitions. These links are bounded like a crossing, and their hold is checked in shift
# mode, where the chains move. The hold false path inside one clock rests on the
# equivalence check, which proves with scan_en at 0 that no scan input reaches a register.
# Each chain passes through several clocks, so its input ports get a loose bound of 2 ns
# here and are timed in shift mode.
set chain_heads [get_fanout -from [get_ports scan_in*] -flat -endpoints_only]
if {[llength $chain_heads]} {
  set scan_links [concat [get_pins -quiet -hierarchical */SI] [get_pins u_port*/scan_in*]]
  set_max_delay 677.97 -ignore_clock_latency -to $scan_links
  set_false_path -hold -to $scan_links
  set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
}

# The chains end on lockup latches of several clocks, so shift mode times the scan outputs.
set chain_tails {}
foreach pin [get_fanin -to [get_ports scan_out*] -flat -startpoints_only] {
  if {[string match */* [get_full_name $pin]]} {
    lappend chain_tails $pin
  }
}
if {[llength $chain_tails]} {
  set_false_path -to [get_ports scan_out*]
}
