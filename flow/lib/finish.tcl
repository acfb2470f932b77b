# Final stage of one level: fill, the database, netlist and parasitics, and sign-off timing

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source flow/lib/platform.tcl
# the routed database, or the one that an ECO stage made of it
read_db [expr {[info exists ::env(FINISH_DB)] ? $::env(FINISH_DB) : "$results/routed.odb"}]

source flow/$design/setup.tcl
source flow/lib/scenes.tcl
source flow/lib/stage_report.tcl

# fill
# Only plain fillers go in after routing, since decap cells can break spacing to
# wires that are already drawn.
filler_placement $fill_cells
global_connect
check_placement
check_wiring
detailed_route -check_only -output_drc $reports/final_drc.rpt

# Extraction drops the router's patches, so the database and the DEF are written first.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $physical_cells $results/final.v
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$design.lef

# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
stage_report final
