# Placement of the top around its partitions and SRAMs

set_dont_use $dont_use_cells

# input buffers go to the rows under the north edge, output buffers to the strip
buffer_ports -inputs -outputs

# Timing-driven placement took out 31 of the register port's input buffers,
# which sign-off asks for at every switching port, so the west edge's port
# buffers stay as they are. The scan outputs' buffers are rewired by the
# stitching and left out.
set west_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^(pld|cli)[0-9]+_|^tx_clk_|_clk$|^scan_out} [$bterm getName]] || [$bterm getNet] eq "NULL"
      || [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend west_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $west_buffers]

# Without regions, the rate-buffer logic of a port spread over several strips
# and into the west end, and its paths crossed up to 300 um of wire.
source flow/dmp_top/regions.tcl

global_placement -timing_driven -density $place_density
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
source flow/dmp_top/scan_stitch.tcl

# The constraints name the chains' ends once they exist, so they are read again.
source flow/lib/constraints.tcl

# scan_en is a constant under the functional constraints, so its tree needs -case_ports
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# setup only: hold waits for the clock trees
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
improve_placement
check_placement
