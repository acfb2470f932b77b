# Routing of the partition

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report global_route

# repair on the global routes, which are then updated where cells moved
global_route -start_incremental
repair_design -case_ports
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_report global_route_repaired

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64
