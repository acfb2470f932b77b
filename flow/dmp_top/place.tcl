# Placement of the top around its partitions and SRAMs

set_dont_use $dont_use_cells

# input buffers go to the rows under the north edge, output buffers to the strip
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density
source flow/lib/scan_ties.tcl

estimate_parasitics -placement
repair_design -case_ports

detailed_placement
improve_placement
check_placement
