# The tile on the bench's workload. The memory test's configuration shares
# the base without this goal.
include = "signoff/tg_tile_base.toml"
name = "tg_tile"

# Release 1.3: the tile's workload power (see the specification, Power).
[[goal]]
figure = "power_mw"
max = 24.0
