name,figure,value
spey_dpc,bench_cycles_per_cell,96
spey_dpc,bench_lanes,12
spey_dpc,bench_power_from_ns,9516.9
spey_dpc,bench_power_to_ns,18108.6
spey_dpc,cell_area_um2,17662.5
spey_dpc,cell_cycles_times_lanes,1152
spey_dpc,core_area_um2,78739.1
spey_dpc,die_area_um2,81251.3
spey_dpc,excepted_endpoints,1344
spey_dpc,exceptions,12
spey_dpc,hold_slack_ns,0.004421
spey_dpc,max_delays_ns,0.709
spey_dpc,period_ns,0.709
spey_dpc,power_mw,181.407
spey_dpc,setup_slack_ns,0.019663
spey_dpc,synth_cells,82305
spey_dpc,timed_endpoints,110048
spey_dpc,wire_length_um,1.20076e+06
spey_dpc_eco,bench_cycles_per_cell,96
spey_dpc_eco,bench_lanes,12
spey_dpc_eco,bench_power_from_ns,9516.9
spey_dpc_eco,bench_power_to_ns,18108.6
spey_dpc_eco,cell_area_um2,17662.5
spey_dpc_eco,cell_cycles_times_lanes,1152
spey_dpc_eco,core_area_um2,78739.1
spey_dpc_eco,die_area_um2,81251.3
spey_dpc_eco,excepted_endpoints,1344
spey_dpc_eco,exceptions,12
spey_dpc_eco,hold_slack_ns,0.004666
spey_dpc_eco,max_delays_ns,0.709
spey_dpc_eco,period_ns,0.709
spey_dpc_eco,power_mw,181.722
spey_dpc_eco,setup_slack_ns,0.019006
spey_dpc_eco,synth_cells,81706
spey_dpc_eco,timed_endpoints,110644
spey_dpc_eco,wire_length_um,1.21554e+06
