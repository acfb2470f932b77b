# dmp_port, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 677.97 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# tx_clk, 781.25 MHz plus 100 ppm
create_clock -name tx_clk -period 1279.87 [get_ports tx_clk]
set_clock_uncertainty -setup 38 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

# test controls
# In functional mode scan is off and the clock gates follow their enables. Shift mode
# holds both at 1 and times the chains.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# Partition views are written with ::views_without_drivers set, because the timing model
# would otherwise count the clock port's driver into every arc.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set tx [at_mean_arrival tx_clk]

# payload from the deframer
# The top's mean register and ours swap order between the corners: it lags ours
# by about 100 ps at SS and leads the gearbox's registers by up to 57 ps at FF
# in the built trees. The top leaves the payload's nets alone, so the hold
# buffers go in here, on the short paths only, where the byte count's way to
# the gearbox's clock gate keeps its setup. That way and the byte count's
# hold-padded short paths have 30 ps less here than the data had, because the
# top's lag at SS took 20 ps more than its budget in flat timing, and 2.9 ps more
# than 20 in the top's own report of a later layout. The data's short paths are
# padded against an input 15 ps early, since the top's own input buffer alone fell
# 1.3 ps short of the hold that our view asked at 10 ps, and with that padding a
# data bit missed setup by 0.8 ps in flat timing, so the data take 5 ps more too.
# The byte count's short paths are padded against an input 11 ps early, since the
# top's buffer of pld3_bytes[6] alone met our view's hold by 0.0 ps at 10 ps.
set_input_delay {*}$core -max 345 [get_ports pld_data*]
set_input_delay {*}$core -max 370 [get_ports pld_bytes*]
set_input_delay {*}$core -min -15 [get_ports pld_data*]
set_input_delay {*}$core -min -11 [get_ports pld_bytes*]

# rate-buffer write port, to the SRAMs in the top
# The SRAM clocks lead our registers by design, so setup counts the longest lead at SS
# and hold the shortest at FF. The minimum is positive, since the SRAM's hold allows an
# arrival 50 ps before our edge.
set_output_delay {*}$core -max 460 [get_ports {wr_en wr_addr* wr_data*}]
set_output_delay {*}$core -min 50 [get_ports {wr_en wr_addr* wr_data*}]

# write pointer, lock and core_clk events
set_output_delay {*}$core -max 250 [get_ports {wr_ptr* lock ev_lock_loss ev_overflow ev_idle_deleted}]
set_output_delay {*}$core -min 0 [get_ports {wr_ptr* lock ev_lock_loss ev_overflow ev_idle_deleted}]

# fill level, flush, core_clk configuration and reset
set_input_delay {*}$core -max 200 [get_ports {wr_fill* wr_flush cfg_fill_high* cfg_inject_single cfg_inject_double cfg_inject_codewords* core_rst_n}]
set_input_delay {*}$core -min 20 [get_ports {wr_fill* wr_flush cfg_fill_high* cfg_inject_single cfg_inject_double cfg_inject_codewords* core_rst_n}]

# rate-buffer read port
# The read ports lead in the same way, which brings the read data earlier.
set_output_delay {*}$tx -max 460 [get_ports {rd_en rd_addr*}]
set_output_delay {*}$tx -min 50 [get_ports {rd_en rd_addr*}]
set_input_delay {*}$tx -max 200 [get_ports rd_data*]
set_input_delay {*}$tx -min 60 [get_ports rd_data*]

# read pointer and tx_clk events
set_output_delay {*}$tx -max 250 [get_ports {rd_ptr* ev_sec* ev_ded* ev_underrun ev_idle_inserted}]
set_output_delay {*}$tx -min 0 [get_ports {rd_ptr* ev_sec* ev_ded* ev_underrun ev_idle_inserted}]

# flush, lock, tx_clk configuration and reset
set_input_delay {*}$tx -max 200 [get_ports {rd_flush rd_lock cfg_fill_low* cfg_marker_period* cfg_marker_gap* tx_rst_n}]
set_input_delay {*}$tx -min 20 [get_ports {rd_flush rd_lock cfg_fill_low* cfg_marker_period* cfg_marker_gap* tx_rst_n}]

# fill level
# The top forms rd_fill from its synchronizer and our rd_ptr without a register, so it
# arrives after rd_ptr's 250 ps, the subtract and the wire back.
set_input_delay {*}$tx -max 600 [get_ports rd_fill*]
set_input_delay {*}$tx -min 20 [get_ports rd_fill*]

# client output
set_output_delay {*}$tx -max 580 [get_ports {cli_data* cli_valid}]
set_output_delay {*}$tx -min 0 [get_ports {cli_data* cli_valid}]

# scan ports
set_input_delay {*}$core -max 1000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 1000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# scan chains, once the flow has stitched them
# With scan_en low the chains carry no data, yet the timer follows each scan output into
# the next scan input, also where a chain changes clock at a lockup latch. These links are
# bounded like a crossing, and their hold is checked in shift mode, where the chains move.
# The hold false path inside one clock rests on the equivalence check, which proves with
# scan_en at 0 that no scan input reaches a register. A chain may start in either clock,
# so the scan inputs get a loose bound of 2 ns here and are timed in shift mode. Views for
# the top keep the scan arcs, because the top times its chains through the partitions.
set chain_heads [get_fanout -from [get_ports scan_in*] -flat -endpoints_only]
if {[llength $chain_heads] && ![info exists ::views_without_drivers]} {
  set scan_links [get_pins -hierarchical */SI]
  set_max_delay 677.97 -ignore_clock_latency -to $scan_links
  set_false_path -hold -to $scan_links
  set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
}
set chain_tails {}
foreach pin [get_fanin -to [get_ports scan_out*] -flat -startpoints_only] {
  if {[string match */* [get_full_name $pin]]} {
    lappend chain_tails $pin
  }
}
if {[llength $chain_tails] && ![info exists ::views_without_drivers]} {
  set_false_path -to [get_ports scan_out*]
}
