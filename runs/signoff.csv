name,figure,value
tg_tile,bench_edge_latency_clocks,10
tg_tile,bench_edges_per_clock_max,4
tg_tile,bench_vector_interval_clocks,2
tg_tile,cell_area_um2,485087
tg_tile,core_area_um2,713395
tg_tile,die_area_um2,719259
tg_tile,excepted_endpoints,0
tg_tile,exceptions,6
tg_tile,hold_slack_ns,0.114854
tg_tile,period_ns,6.666
tg_tile,power_mw,28.4616
tg_tile,setup_slack_ns,0.204967
tg_tile,synth_cells,27183
tg_tile,timed_endpoints,25188
tg_tile,wire_length_um,1.60788e+06
tg_top,bench_edge_latency_clocks,10
tg_top,bench_edges_per_clock_max,4
tg_top,bench_memtest_end_ns,155712
tg_top,bench_memtest_start_ns,7820
tg_top,bench_vector_interval_clocks,2
tg_top,cell_area_um2,637586
tg_top,core_area_um2,5.63476e+06
tg_top,die_area_um2,5.82943e+06
tg_top,excepted_endpoints,6744
tg_top,exceptions,27
tg_top,hold_slack_ns,0.038425
tg_top,max_delays_ns,26.666
tg_top,multicycles,6
tg_top,period_ns,6.666
tg_top,power_mw,264.87
tg_top,setup_slack_ns,0.047836
tg_top,synth_cells,22159
tg_top,timed_endpoints,51885
tg_top,wire_length_um,3.79322e+06
tg_top_memtest,power_mw,395.148
