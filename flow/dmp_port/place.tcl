# Placement of the partition

set_dont_use $dont_use_cells

# a buffer at each switching port, as sign-off asks
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density
source flow/lib/scan_stitch.tcl

# The constraints name the chains' ends once they exist, so they are read again.
source flow/lib/constraints.tcl

# scan_en is a constant under the functional constraints, so its tree needs -case_ports
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
improve_placement
check_placement
