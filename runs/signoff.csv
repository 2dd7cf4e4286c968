name,figure,value
tg_tile,bench_edge_latency_clocks,10
tg_tile,bench_edges_per_clock_max,4
tg_tile,bench_vector_interval_clocks,2
tg_tile,cell_area_um2,545938
tg_tile,core_area_um2,809663
tg_tile,die_area_um2,824400
tg_tile,excepted_endpoints,0
tg_tile,exceptions,6
tg_tile,hold_slack_ns,0.111238
tg_tile,period_ns,6.666
tg_tile,power_mw,34.2462
tg_tile,setup_slack_ns,0.243936
tg_tile,synth_cells,28875
tg_tile,timed_endpoints,30684
tg_tile,wire_length_um,1.76436e+06
tg_top,bench_edge_latency_clocks,10
tg_top,bench_edges_per_clock_max,4
tg_top,bench_vector_interval_clocks,2
tg_top,cell_area_um2,644907
tg_top,core_area_um2,6.07574e+06
tg_top,die_area_um2,6.2825e+06
tg_top,excepted_endpoints,4306
tg_top,exceptions,24
tg_top,hold_slack_ns,0.048082
tg_top,max_delays_ns,26.666
tg_top,period_ns,6.666
tg_top,power_mw,249.142
tg_top,setup_slack_ns,0.795153
tg_top,synth_cells,19167
tg_top,timed_endpoints,53567
tg_top,wire_length_um,3.09095e+06
