# Synthesis of one level, from the variables that the Makefile exports

set_thread_count $::env(NUM_CORES)

# cell libraries first, since the first one sets the units, and macro views last
foreach library [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
set_dont_use $::env(DONT_USE_CELLS)

# registers keep the names and values of the RTL, so that checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $::env(DESIGN_NAME) {*}$blackboxes {*}$::env(VERILOG_FILES)
link_design

# kit cells that the wrappers instantiate on clocks stay exactly as written
set clock_cells {}
foreach {pattern kind} {*u_cell ICGx* *u_select_inv INVx* *u_mux AO22x*} {
  foreach cell [get_cells -hierarchical -quiet $pattern] {
    if {[string match ${kind}_ASAP7* [get_property $cell ref_name]]} {
      lappend clock_cells $cell
    }
  }
}
if {[llength $clock_cells]} {
  set_dont_touch $clock_cells
}
puts "clock cells kept: [llength $clock_cells]"

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# inner stages guide the equivalence check and leave the netlist as it is
set stages {}
if {[info exists ::env(SYNTH_STAGES_DIR)] && $::env(SYNTH_STAGES_DIR) ne ""} {
  set stages [list -stages $::env(SYNTH_STAGES_DIR)]
}
synthesize {*}$stages

# reports
report_results > $::env(REPORTS_DIR)/synth.rpt
report_cell_usage > $::env(REPORTS_DIR)/synth_cells.rpt
report_checks -path_delay max -group_path_count 5 > $::env(REPORTS_DIR)/synth_paths.rpt

write_netlist $::env(SYNTH_NETLIST)
