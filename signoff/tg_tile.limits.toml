kind = "block"
kit = "ihp-sg13g2"
cells = 50000                  # twice the 25,000-cell estimate

[limits]
ir_drop_pct = 1.5              # the top's share adds to this, 3% in all

[routing]
top_layer = "Metal4"

[[timing.clock]]
name = "tclk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# outline at RTL freeze: the routed cells at 68% of the tile's rows
[[goal]]
figure = "die_area_um2"
max = 826000
