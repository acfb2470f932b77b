# Routing stage of one level: global route, repair on its wires, detailed route

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source flow/lib/platform.tcl
read_db $results/cts.odb

source flow/$design/setup.tcl
set_dont_use $dont_use_cells
source flow/lib/scenes.tcl
source flow/$design/eco.tcl
source flow/lib/stage_report.tcl
source flow/$design/route.tcl

write_db $results/routed.odb
