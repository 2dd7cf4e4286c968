# The tile on the bench's workload. The memory test's configuration shares
# the base without this goal.
include = "signoff/tg_tile_base.toml"
name = "tg_tile"

# Release 1.3: the tile's workload power (see the specification, Power).
[[goal]]
figure = "power_mw"
max = 24.0

# A spare cell moved by one site is no metal-only change, and the frozen
# base layers must catch it.
[[fault]]
name = "spare_moved_one_site"
build = "perl -i -pe 's/^(\\s+- spare_0_nand \\S+ \\+ PLACED \\( )(\\d+)/$1.($2 + 480)/e' build/tg_tile/final/tg_tile.def"
fails = "frozen:base_layers"
