name,figure,value
tg_tile,bench_edge_latency_clocks,10
tg_tile,bench_edges_per_clock_max,4
tg_tile,bench_vector_interval_clocks,2
tg_tile,cell_area_um2,542324
tg_tile,core_area_um2,781337
tg_tile,die_area_um2,795725
tg_tile,excepted_endpoints,0
tg_tile,exceptions,4
tg_tile,hold_slack_ns,0.109009
tg_tile,period_ns,6.666
tg_tile,power_mw,34.214
tg_tile,setup_slack_ns,0.396511
tg_tile,synth_cells,28831
tg_tile,timed_endpoints,20408
tg_tile,wire_length_um,1.73365e+06
