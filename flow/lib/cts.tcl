# Clock tree stage of one level: the trees, then setup and hold repair in both modes at SS and FF

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source flow/lib/platform.tcl
read_db $results/placed.odb
source flow/lib/constraints.tcl

source flow/$design/setup.tcl
set_dont_use $dont_use_cells
source flow/$design/clock.tcl
source flow/lib/stage_report.tcl

source flow/lib/scenes.tcl
source flow/$design/eco.tcl
estimate_parasitics -placement
stage_report tree

# repair
repair_design -case_ports
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
if {[info exists case_controls]} {
  source flow/lib/case_slew.tcl
  lift_case_controls
  repair_design -case_ports
  upsize_case_slew
  restore_case_controls
}
detailed_placement
check_placement

estimate_parasitics -placement
stage_report cts
write_db $results/cts.odb
