name,figure,value
tg_tile,bench_edge_latency_clocks,10
tg_tile,bench_edges_per_clock_max,4
tg_tile,bench_vector_interval_clocks,2
tg_tile,cell_area_um2,488025
tg_tile,core_area_um2,713395
tg_tile,die_area_um2,719259
tg_tile,excepted_endpoints,0
tg_tile,exceptions,6
tg_tile,hold_slack_ns,0.097256
tg_tile,period_ns,6.666
tg_tile,power_mw,22.1017
tg_tile,setup_slack_ns,0.15529
tg_tile,synth_cells,27327
tg_tile,timed_endpoints,25236
tg_tile,wire_length_um,1.62054e+06
tg_tile_memtest,power_mw,0.313777
tg_tile_rehearsal,bench_edge_latency_clocks,10
tg_tile_rehearsal,bench_edges_per_clock_max,4
tg_tile_rehearsal,bench_vector_interval_clocks,2
tg_tile_rehearsal,cell_area_um2,490877
tg_tile_rehearsal,core_area_um2,713395
tg_tile_rehearsal,die_area_um2,719259
tg_tile_rehearsal,excepted_endpoints,0
tg_tile_rehearsal,exceptions,6
tg_tile_rehearsal,hold_slack_ns,0.093619
tg_tile_rehearsal,period_ns,6.666
tg_tile_rehearsal,power_mw,21.9759
tg_tile_rehearsal,setup_slack_ns,0.24581
tg_tile_rehearsal,synth_cells,27327
tg_tile_rehearsal,timed_endpoints,25236
tg_tile_rehearsal,wire_length_um,1.62991e+06
tg_top,bench_edge_latency_clocks,10
tg_top,bench_edges_per_clock_max,4
tg_top,bench_memtest_end_ns,155712
tg_top,bench_memtest_start_ns,7820
tg_top,bench_vector_interval_clocks,2
tg_top,cell_area_um2,648341
tg_top,core_area_um2,5.65435e+06
tg_top,die_area_um2,5.84957e+06
tg_top,excepted_endpoints,6793
tg_top,exceptions,28
tg_top,hold_slack_ns,0.05265
tg_top,max_delays_ns,39.999
tg_top,multicycles,6
tg_top,period_ns,6.666
tg_top,power_mw,194.671
tg_top,setup_slack_ns,0.122471
tg_top,synth_cells,22275
tg_top,timed_endpoints,51909
tg_top,wire_length_um,3.7913e+06
tg_top_memtest,power_mw,164.674
tg_top_rehearsal,bench_edge_latency_clocks,10
tg_top_rehearsal,bench_edges_per_clock_max,4
tg_top_rehearsal,bench_memtest_end_ns,155712
tg_top_rehearsal,bench_memtest_start_ns,7820
tg_top_rehearsal,bench_vector_interval_clocks,2
tg_top_rehearsal,cell_area_um2,651088
tg_top_rehearsal,core_area_um2,5.65435e+06
tg_top_rehearsal,die_area_um2,5.84957e+06
tg_top_rehearsal,excepted_endpoints,6742
tg_top_rehearsal,exceptions,27
tg_top_rehearsal,hold_slack_ns,0.038535
tg_top_rehearsal,max_delays_ns,26.666
tg_top_rehearsal,multicycles,6
tg_top_rehearsal,period_ns,6.666
tg_top_rehearsal,power_mw,194.983
tg_top_rehearsal,setup_slack_ns,0.26454
tg_top_rehearsal,synth_cells,22279
tg_top_rehearsal,timed_endpoints,51885
tg_top_rehearsal,wire_length_um,3.78056e+06
