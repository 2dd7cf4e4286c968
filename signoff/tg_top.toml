# The top on the bench's workload, the run that the block's power is signed
# off on. The memory test's configuration shares the base without this goal.
include = "signoff/tg_top_base.toml"
name = "tg_top"

# Release 1.3: the block's workload power, the four tiles included (see the
# specification, Power).
[[goal]]
figure = "power_mw"
max = 200.0
