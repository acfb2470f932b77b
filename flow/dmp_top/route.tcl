# Routing of the top

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# The trunks' runs, which carry the wide rule, keep to their layer, and each
# partition's clock branch to its own.
set trunk_runs {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_runs [$net getName]
  }
}
set_net_routing -layers $clock_trunk_layer [get_nets $trunk_runs]
set_net_routing -layers $partition_branch_layer [get_nets partition_clock_*]

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report global_route

# hold repair on the global routes, which are then updated where cells moved
# Slew, load and setup are left as the clock tree stage repaired them. Here
# repair_design took 5,100 wires as long and added 62,000 buffers, which the
# router could not place, and setup repair then ran for 40 minutes after its
# last row on the scan links between partitions without an end.
# The delay cells replace two or three plain hold buffers each. Freed for the
# whole stage, setup repair put them on the test mode and scan enable trees as
# well, whose pins then slewed up to 1 ns at sign-off.
global_route -start_incremental
# The test-control trees, which case analysis hides from the timer, are judged
# on the global routes, whose detours round the partitions the placement
# estimate missed: a BUFx2 on the test mode tree slewed 454 ps there.
source flow/lib/case_slew.tcl
lift_case_controls
upsize_case_slew
split_case_branches 120 30
restore_case_controls
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_report global_route_repaired

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64
