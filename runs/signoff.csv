name,figure,value
spey_dpc,bench_cycles_per_cell,96
spey_dpc,bench_lanes,12
spey_dpc,bench_power_from_ns,9516.9
spey_dpc,bench_power_to_ns,18108.6
spey_dpc,cell_area_um2,17597.9
spey_dpc,cell_cycles_times_lanes,1152
spey_dpc,core_area_um2,78739.1
spey_dpc,die_area_um2,81251.3
spey_dpc,excepted_endpoints,1344
spey_dpc,exceptions,12
spey_dpc,hold_slack_ns,0.006188
spey_dpc,max_delays_ns,0.709
spey_dpc,period_ns,0.709
spey_dpc,power_mw,172.323
spey_dpc,setup_slack_ns,0.004401
spey_dpc,standard_cell_power_mw,52.9616
spey_dpc,synth_cells,83762
spey_dpc,timed_endpoints,108324
spey_dpc,wire_length_um,1.06737e+06
