# Functional and shift modes at the slow and fast corners, once the clock tree stands

# Port budgets count from the tree's mean arrival from now on.
set ::clock_tree_built 1

foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}

# The scenes stand before the constraints are read, so that each mode's port
# budgets find the arrivals of its own scenes. Macros have a typical view only,
# which then serves both corners.
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_SS -mode $mode -liberty [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]
  define_scene ${mode}_FF -mode $mode -liberty [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)]
}
set constraints_dir [file dirname $::env(SDC_FILE)]
foreach mode {func shift} {
  read_sdc -mode $mode $constraints_dir/$mode.sdc
}
set_mode func
