# The top on the bench's workload, the run that the block's power is signed
# off on. The memory test's configuration shares the base without this goal.
include = "signoff/tg_top_base.toml"
name = "tg_top"

# Release 1.3: the block's workload power, the four tiles included (see the
# specification, Power).
[[goal]]
figure = "power_mw"
max = 200.0

# A spare cell of another size is no metal-only change, and the frozen base
# layers must catch it.
[[fault]]
name = "spare_resized"
build = "sed -i 's/^\\( *- spare_0_nand \\)sg13g2_nand2_1 /\\1sg13g2_nand2_2 /' build/tg_top/final/tg_top.def"
fails = "frozen:base_layers"
