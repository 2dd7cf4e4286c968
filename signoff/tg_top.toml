include = "signoff/tg_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tg_top/synth/tg_top.v"
def = "build/tg_top/final/tg_top.def"
gds = "build/tg_top/final/tg_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/tg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tg_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "tg_tile"
lef = "build/tg_tile/views/tg_tile.lef"
gds = "build/tg_tile/final/tg_tile.gds"
lib = { slow = "build/tg_tile/views/tg_tile_slow.lib", typical = "build/tg_tile/views/tg_tile_typ.lib", fast = "build/tg_tile/views/tg_tile_fast.lib" }
report = "build/signoff/tg_tile/report.json"

# PROBE BENCH
# The design's bench once more, with probes bound to the tiles' clock gates
# and to the period macros. It reaches inside the design, so it counts for
# coverage and mutants only.
[[extra_bench]]
top = "tg_tb"
files = ["tb/tg_probes.sv", "model/tg_model.sv", "tb/tg_tb.sv"]
defines = ["TG_BENCH_PROBES"]
timescale = "1ns/1ps"
plusargs = ["+test=clock_gate", "+test=period_clamped", "+test=idle_wake", "+test=underrun", "+test=lclk_reset", "+test=tclk_reset"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the top's scan outputs low or wires them to the tiles', and the layout drives every scan output from the last flop of its chain"

[[crossing]]
scheme = "reset"
from = ["tclk_rst_n", "lclk_rst_n"]
modes = ["func"]
reason = "outside reset pins, each taken into every domain through its own two-stage synchronizer"

# SCAN PORTS AND SHIFT-MODE BUDGETS
# Scan ports are timed against the clock of their chain. Shift mode keeps the
# functional budgets on the other ports at its slower clocks.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "sync_*"
modes = ["shift"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = "status_*"
modes = ["shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "edge_*"
modes = ["shift"]
output_ns = [0.0, 2.7]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_group[*].u_slice.u_fifo.read_gray", "g_group[*].u_slice.u_fifo.write_gray"]
reason = "link FIFO pointers in Gray code, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_burst_sync.sync_registered"]
reason = "burst sync, registered on lclk and taken into tclk through one shared synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.request_registered", "u_status.acknowledge"]
reason = "four-phase status handshake, request into tclk and acknowledge into lclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.alert", "u_tile*.busy"]
reason = "status_alert and status_busy levels, taken into lclk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["tclk_any_reset_q_n"]
reason = "the read side's reset state, taken into lclk so that the write pointers clear only while the read side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_status.hold"]
to = ["u_status.status_data"]
reason = "the status hold register is stable while the acknowledge crosses, and status_data loads when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_status.address_registered"]
to = ["u_status.address", "u_status.status_sel"]
reason = "the address is held while the request is high, and tclk loads it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["g_group[*].u_slice.u_fifo.storage"]
to = ["g_group[*].u_slice.u_fifo.head_word"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"
