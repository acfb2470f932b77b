# Scan stage: plain flops become scan flops in place

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source flow/lib/platform.tcl
read_db $results/floorplan.odb
source flow/lib/constraints.tcl

source flow/$design/setup.tcl
source flow/lib/scan_swap.tcl

report_design_area > $reports/scan_area.rpt
write_db $results/scan.odb
