name,figure,value
dmp_port,bench_blocks_per_client_cycle,8
dmp_port,bench_blocks_per_core_cycle,1.99
dmp_port,cell_area_um2,7676.4
dmp_port,core_area_um2,9867.74
dmp_port,die_area_um2,10301.6
dmp_port,excepted_endpoints,22176
dmp_port,exceptions,10
dmp_port,hold_slack_ns,0.006218
dmp_port,max_delays_ns,2.67797
dmp_port,period_ns,0.67797
dmp_port,power_mw,40.5756
dmp_port,setup_slack_ns,0.024086
dmp_port,synth_cells,39698
dmp_port,timed_endpoints,44841
dmp_port,wire_length_um,344927
dmp_top,bench_blocks_per_client_cycle,8
dmp_top,bench_blocks_per_core_cycle,1.99
dmp_top,cell_area_um2,6418.29
dmp_top,core_area_um2,135013
dmp_top,die_area_um2,137273
dmp_top,excepted_endpoints,20740
dmp_top,exceptions,18
dmp_top,hold_slack_ns,0.004047
dmp_top,max_delays_ns,5.67797
dmp_top,period_ns,0.67797
dmp_top,power_mw,502.008
dmp_top,setup_slack_ns,0.009298
dmp_top,synth_cells,19066
dmp_top,timed_endpoints,56798
dmp_top,wire_length_um,839915
