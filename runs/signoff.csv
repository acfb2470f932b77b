name,figure,value
dmp_port,bench_blocks_per_client_cycle,8
dmp_port,bench_blocks_per_core_cycle,1.99
dmp_port,cell_area_um2,7683.81
dmp_port,core_area_um2,9867.74
dmp_port,die_area_um2,10301.6
dmp_port,excepted_endpoints,21564
dmp_port,exceptions,9
dmp_port,hold_slack_ns,-0.00145
dmp_port,max_delays_ns,2.67797
dmp_port,period_ns,0.67797
dmp_port,power_mw,39.9508
dmp_port,setup_slack_ns,0.047444
dmp_port,synth_cells,39369
dmp_port,timed_endpoints,45348
dmp_port,wire_length_um,334269
