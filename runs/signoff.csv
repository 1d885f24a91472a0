name,figure,value
xdec,bench_cycles,8369
xdec,bench_max_req_latency_cycles,11
xdec,bench_max_snoop_latency_cycles,7
xdec,bench_power_from_ns,3989
xdec,bench_power_to_ns,7989
xdec,bench_req_latency_cycles,11
xdec,bench_req_per_kcycle,1000
xdec,bench_snoop_latency_cycles,7
xdec,bench_wline_per_kcycle,500
xdec,cell_area_um2,17493.6
xdec,core_area_um2,55145.2
xdec,die_area_um2,57315.9
xdec,excepted_endpoints,1450
xdec,exceptions,26
xdec,hold_slack_ns,0.000291
xdec,max_delays_ns,1
xdec,multicycles,-1
xdec,period_ns,1
xdec,power_mw,113.872
xdec,setup_slack_ns,-0.012312
xdec,synth_cells,89083
xdec,timed_endpoints,106232
xdec,wire_length_um,1.0332e+06
xdec_eco1,bench_cycles,8369
xdec_eco1,bench_max_req_latency_cycles,11
xdec_eco1,bench_max_snoop_latency_cycles,7
xdec_eco1,bench_power_from_ns,3989
xdec_eco1,bench_power_to_ns,7989
xdec_eco1,bench_req_latency_cycles,11
xdec_eco1,bench_req_per_kcycle,1000
xdec_eco1,bench_snoop_latency_cycles,7
xdec_eco1,bench_wline_per_kcycle,500
xdec_eco1,cell_area_um2,17306.9
xdec_eco1,core_area_um2,55145.2
xdec_eco1,die_area_um2,57315.9
xdec_eco1,excepted_endpoints,1442
xdec_eco1,exceptions,26
xdec_eco1,hold_slack_ns,-0.001038
xdec_eco1,max_delays_ns,1
xdec_eco1,multicycles,-1
xdec_eco1,period_ns,1
xdec_eco1,power_mw,112.748
xdec_eco1,setup_slack_ns,-0.015112
xdec_eco1,synth_cells,88649
xdec_eco1,timed_endpoints,105989
xdec_eco1,wire_length_um,1.01036e+06
xdec_eco2,bench_cycles,8369
xdec_eco2,bench_max_req_latency_cycles,11
xdec_eco2,bench_max_snoop_latency_cycles,7
xdec_eco2,bench_power_from_ns,3989
xdec_eco2,bench_power_to_ns,7989
xdec_eco2,bench_req_latency_cycles,11
xdec_eco2,bench_req_per_kcycle,1000
xdec_eco2,bench_snoop_latency_cycles,7
xdec_eco2,bench_wline_per_kcycle,500
xdec_eco2,cell_area_um2,17411.9
xdec_eco2,core_area_um2,55145.2
xdec_eco2,die_area_um2,57315.9
xdec_eco2,excepted_endpoints,1442
xdec_eco2,exceptions,26
xdec_eco2,hold_slack_ns,-0.000207
xdec_eco2,max_delays_ns,1
xdec_eco2,multicycles,-1
xdec_eco2,period_ns,1
xdec_eco2,power_mw,112.814
xdec_eco2,setup_slack_ns,-0.013166
xdec_eco2,synth_cells,88823
xdec_eco2,timed_endpoints,106197
xdec_eco2,wire_length_um,1.03525e+06
