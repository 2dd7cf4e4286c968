# The tile in the state that a memory test session leaves it, its clock
# stopped, as the top counts it in the memory test's power and IR drop
# (specification, Memory test). Only those two checks are run on it.
include = "signoff/tg_tile_base.toml"
name = "tg_tile_memtest"

[power]
workload = "+test=memtest"
from_ns = "memtest_start_ns"
to_ns = "memtest_end_ns"
