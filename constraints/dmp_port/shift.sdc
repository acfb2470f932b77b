# dmp_port, scan shift mode (ps, fF)

# scan_clk, on both clock ports
create_clock -name scan_clk -period 4000 [get_ports {core_clk tx_clk}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test controls
# Shift mode holds scan enable and test mode high, so every scan cell takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan chains, a quarter of the scan_clk period on each side
set_input_delay {*}$scan -max 1000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# functional ports, with their functional budgets
set_input_delay {*}$scan -max 340 [get_ports {pld_data* pld_bytes*}]
set_input_delay {*}$scan -min 0 [get_ports {pld_data* pld_bytes*}]
# The payload is captured nowhere in this mode: it reaches only scan flops' data
# inputs and clock gates' enables, whose scan and test enables scan_en holds at 1.
# The false path inside scan_clk rests on scripts/shift_capture.tcl, which proves
# that on the final netlist (make check-shift-capture).
set_false_path -from [get_ports {pld_data* pld_bytes*}]
set_output_delay {*}$scan -max 460 [get_ports {wr_en wr_addr* wr_data* rd_en rd_addr*}]
set_output_delay {*}$scan -min 50 [get_ports {wr_en wr_addr* wr_data* rd_en rd_addr*}]
set_output_delay {*}$scan -max 250 [get_ports {wr_ptr* lock ev_lock_loss ev_overflow ev_idle_deleted rd_ptr* ev_sec* ev_ded* ev_underrun ev_idle_inserted}]
set_output_delay {*}$scan -min 0 [get_ports {wr_ptr* lock ev_lock_loss ev_overflow ev_idle_deleted rd_ptr* ev_sec* ev_ded* ev_underrun ev_idle_inserted}]
set_input_delay {*}$scan -max 200 [get_ports {wr_fill* wr_flush cfg_fill_high* cfg_inject_single cfg_inject_double cfg_inject_codewords* core_rst_n rd_flush rd_lock cfg_fill_low* cfg_marker_period* cfg_marker_gap* tx_rst_n}]
set_input_delay {*}$scan -min 20 [get_ports {wr_fill* wr_flush cfg_fill_high* cfg_inject_single cfg_inject_double cfg_inject_codewords* core_rst_n rd_flush rd_lock cfg_fill_low* cfg_marker_period* cfg_marker_gap* tx_rst_n}]
set_input_delay {*}$scan -max 600 [get_ports rd_fill*]
set_input_delay {*}$scan -min 20 [get_ports rd_fill*]
set_input_delay {*}$scan -max 200 [get_ports rd_data*]
set_input_delay {*}$scan -min 60 [get_ports rd_data*]
set_output_delay {*}$scan -max 580 [get_ports {cli_data* cli_valid}]
set_output_delay {*}$scan -min 0 [get_ports {cli_data* cli_valid}]
