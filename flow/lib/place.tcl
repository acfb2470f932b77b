# Placement stage of one level

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source flow/lib/platform.tcl
read_db $results/scan.odb
source flow/lib/constraints.tcl

source flow/$design/setup.tcl
source flow/$design/place.tcl
source flow/lib/report.tcl

write_db $results/placed.odb
write_def $results/placed.def

# abstract for the level above
file mkdir $results/views/placed
write_abstract_lef -bloat_occupied_layers $results/views/placed/$design.lef
