# The top once more, with the memory test's session as the workload of its
# power and IR drop checks (specification, Memory test). Only those two
# checks are run on it: every other check is the top's own.
include = "signoff/tg_top.toml"

[power]
workload = "test=memtest"
from_ns = "memtest_start_ns"
to_ns = "memtest_end_ns"
