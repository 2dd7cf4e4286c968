kind = "block"
kit = "ihp-sg13g2"
cells = 48000                  # twice the 24,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.5              # each tile's share adds to this, 3% in all

[routing]
top_layer = "Metal5"

[[timing.clock]]
name = "tclk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "lclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# links, burst sync and status (distant sequencer)
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "sync_*"
modes = ["func"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = "status_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.0]

# edge outputs (vernier macros abut)
[[timing.port]]
name = "edge_*"
modes = ["func"]
output_ns = [0.0, 2.7]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# throughput and latency, from the workload run
[[goal]]
figure = "bench_vector_interval_clocks"
max = 2.0

[[goal]]
figure = "bench_edges_per_clock_max"
min = 4

[[goal]]
figure = "bench_edge_latency_clocks"
max = 12

# outline at RTL freeze: the routed cells at 62% of the top's rows and 68% of the tiles'
[[goal]]
figure = "die_area_um2"
max = 6400000
