# Floorplan stage of one level

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source flow/lib/platform.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $design
source flow/lib/constraints.tcl

source flow/$design/setup.tcl
source flow/$design/floorplan.tcl

report_design_area > $reports/floorplan_area.rpt
write_db $results/floorplan.odb
write_def $results/floorplan.def
