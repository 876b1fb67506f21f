name,figure,value
spey_dpc,bench_cycles_per_cell,96
spey_dpc,bench_lanes,12
spey_dpc,bench_power_from_ns,9516.9
spey_dpc,bench_power_to_ns,18108.6
spey_dpc,cell_area_um2,18078
spey_dpc,cell_cycles_times_lanes,1152
spey_dpc,core_area_um2,69514.5
spey_dpc,die_area_um2,71876.5
spey_dpc,excepted_endpoints,1348
spey_dpc,exceptions,12
spey_dpc,hold_slack_ns,0.004346
spey_dpc,max_delays_ns,0.709
spey_dpc,period_ns,0.709
spey_dpc,power_mw,175.689
spey_dpc,setup_slack_ns,0.078298
spey_dpc,standard_cell_power_mw,56.3364
spey_dpc,synth_cells,84464
spey_dpc,timed_endpoints,108740
spey_dpc,wire_length_um,1.08013e+06
spey_dpc_1600,bench_cycles_per_cell,96
spey_dpc_1600,bench_lanes,12
spey_dpc_1600,bench_power_from_ns,9516.9
spey_dpc_1600,bench_power_to_ns,18108.6
spey_dpc_1600,cell_area_um2,18078
spey_dpc_1600,cell_cycles_times_lanes,1152
spey_dpc_1600,core_area_um2,69514.5
spey_dpc_1600,die_area_um2,71876.5
spey_dpc_1600,excepted_endpoints,1348
spey_dpc_1600,exceptions,12
spey_dpc_1600,hold_slack_ns,0.004346
spey_dpc_1600,max_delays_ns,0.625
spey_dpc_1600,period_ns,0.625
spey_dpc_1600,power_mw,199.048
spey_dpc_1600,setup_slack_ns,0.010003
spey_dpc_1600,standard_cell_power_mw,63.82
spey_dpc_1600,synth_cells,84464
spey_dpc_1600,timed_endpoints,108740
spey_dpc_1600,wire_length_um,1.08013e+06
