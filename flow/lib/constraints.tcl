# Constraints of the level, with 5% on-chip variation at the slow corner

read_sdc $::env(SDC_FILE)

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has a typical view only, so it takes 10%
set sram_cells [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}
