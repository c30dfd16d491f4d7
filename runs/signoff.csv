name,figure,value
cfar,bench_latency_cycles,14
cfar,bench_map_cycles,131092
cfar,cell_area_um2,8537.68
cfar,core_area_um2,55322.4
cfar,die_area_um2,57501.2
cfar,excepted_endpoints,1184
cfar,exceptions,10
cfar,hold_slack_ns,0.007218
cfar,latency_spread_cycles,0
cfar,max_delays_ns,11
cfar,period_ns,1
cfar,power_mw,106.864
cfar,setup_slack_ns,0.013557
cfar,synth_cells,44075
cfar,timed_endpoints,44407
cfar,wire_length_um,476717
cfar_eco1,bench_latency_cycles,14
cfar_eco1,bench_map_cycles,131092
cfar_eco1,cell_area_um2,8574.43
cfar_eco1,core_area_um2,55322.4
cfar_eco1,die_area_um2,57501.2
cfar_eco1,excepted_endpoints,1188
cfar_eco1,exceptions,10
cfar_eco1,hold_slack_ns,0.006516
cfar_eco1,latency_spread_cycles,0
cfar_eco1,max_delays_ns,11
cfar_eco1,period_ns,1
cfar_eco1,power_mw,106.868
cfar_eco1,setup_slack_ns,0.012597
cfar_eco1,synth_cells,43820
cfar_eco1,timed_endpoints,44412
cfar_eco1,wire_length_um,477079
cfar_eco2,bench_latency_cycles,14
cfar_eco2,bench_map_cycles,131092
cfar_eco2,cell_area_um2,8574.43
cfar_eco2,core_area_um2,55322.4
cfar_eco2,die_area_um2,57501.2
cfar_eco2,excepted_endpoints,1190
cfar_eco2,exceptions,10
cfar_eco2,hold_slack_ns,0.006516
cfar_eco2,latency_spread_cycles,0
cfar_eco2,max_delays_ns,11
cfar_eco2,period_ns,1
cfar_eco2,power_mw,106.869
cfar_eco2,setup_slack_ns,0.012597
cfar_eco2,synth_cells,44229
cfar_eco2,timed_endpoints,44416
cfar_eco2,wire_length_um,477195
cfar_eco3,bench_latency_cycles,14
cfar_eco3,bench_map_cycles,131092
cfar_eco3,cell_area_um2,8574.43
cfar_eco3,core_area_um2,55322.4
cfar_eco3,die_area_um2,57501.2
cfar_eco3,excepted_endpoints,1102
cfar_eco3,exceptions,10
cfar_eco3,hold_slack_ns,0.006516
cfar_eco3,latency_spread_cycles,0
cfar_eco3,max_delays_ns,11
cfar_eco3,period_ns,1
cfar_eco3,power_mw,106.869
cfar_eco3,setup_slack_ns,0.012594
cfar_eco3,synth_cells,44427
cfar_eco3,timed_endpoints,44414
cfar_eco3,wire_length_um,477240
