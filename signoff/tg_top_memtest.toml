# The top once more, with the memory test's session as the workload of its
# power and IR drop checks (specification, Memory test). Only those two
# checks are run on it: every other check is the top's own. It shares the
# base without the workload's power goal.
include = "signoff/tg_top_base.toml"
name = "tg_top_memtest"

# Each tile counts at its figure from signoff/tg_tile_memtest.toml, the
# tile's power with its clock stopped through the session. The make target
# of this run stops if the two differ.
[power]
workload = "test=memtest"
from_ns = "memtest_start_ns"
to_ns = "memtest_end_ns"
macro_mw.tg_tile = 0.314
