# Timing view of a routed level at one corner, for the level above

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)

# Only this corner's libraries are loaded: with several, every view takes the
# slow corner's clock-to-output and hides hold misses at the top.
source flow/lib/platform.tcl
read_db $results/final.odb

# The model would count the clock port's driving cell into every arc, so the
# constraints are read without driving cells, and the tree's arrival is in.
set ::views_without_drivers 1
set ::clock_tree_built 1
read_spef $results/final.spef
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $results/views/${design}_$corner.lib
