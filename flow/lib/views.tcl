# Timing view of a level at one corner, for the level above

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)

# Only this corner's libraries are loaded: with several, every view takes the
# slow corner's clock-to-output and hides hold misses at the top.
source flow/lib/platform.tcl
read_db $results/placed.odb

# The model would count the clock port's driving cell into every arc, so the
# constraints are read without driving cells.
set ::views_without_drivers 1
source flow/lib/constraints.tcl
estimate_parasitics -placement

file mkdir $results/views/placed
write_timing_model -library_name ${design}_$corner $results/views/placed/${design}_$corner.lib
