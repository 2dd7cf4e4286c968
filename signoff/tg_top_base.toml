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

# The scan capture cycle, which the specification's test section defines.
# The locked limits name func and shift only, so its clocks stand here.
[[mode]]
name = "capture"
sdc = ["constraints/tg_top.capture.sdc"]

[[timing.clock]]
name = "tclk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "lclk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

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
# and to every macro's pins, and faults planted in the macros' functional
# models. It reaches inside the design, so it counts for coverage and
# mutants only. Its default build binds only to the kit's cells, the macros
# and the tile, which the mutants' flattened netlist keeps.
[[extra_bench]]
top = "tg_tb"
files = ["tb/tg_probes.sv", "tb/tg_link_reset_rule.sv", "model/tg_model.sv", "tb/tg_memory_probes.sv", "tb/tg_tb.sv"]
defines = ["TG_BENCH_PROBES", "TG_BENCH_MEMORY"]
timescale = "1ns/1ps"
plusargs = ["+test=clock_gate,period_clamped,idle_wake,underrun", "+test=lclk_reset", "+test=tclk_reset", "+test=memtest",
            "+test=memtest_fault +fault=stuck_at,transition", "+test=memtest_fault +fault=address,word_coupling",
            "+test=memtest_fault +fault=bit_coupling,write_mask",
            "+test=memtest_rules", "+test=memtest_tclk_reset", "+test=memtest_lclk_reset",
            "+test=memtest_lclk_reset_edge"]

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

# In capture mode test_mode bypasses every reset synchronizer, so the reset
# ports and the read side's reset state reach their registers directly. The
# tester holds both ports inactive, and gives one clock's pulse at a time
# (specification, Scan, Capture).
[[crossing]]
scheme = "other"
from = ["tclk_rst_n", "lclk_rst_n"]
modes = ["capture"]
reason = "in capture mode the reset synchronizers pass the reset ports straight to their registers, and the tester holds both ports inactive through shift and capture"

[[crossing]]
scheme = "other"
from = ["tclk_any_reset_q_n"]
modes = ["capture"]
reason = "in capture mode the synchronizer into lclk is bypassed, so the read side's reset state clears the write side's registers directly; it changes only at a tclk capture pulse, when lclk is held low, and has settled long before the next shift"

# SCAN PORTS AND TEST-MODE BUDGETS
# Scan ports are timed against the clock of their chain. Shift and capture
# keep the functional budgets on the other ports at their slower clocks.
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
modes = ["shift", "capture"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "link_*"
modes = ["shift", "capture"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "sync_*"
modes = ["shift", "capture"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = "status_*"
modes = ["shift", "capture"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "edge_*"
modes = ["shift", "capture"]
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

# Release 1.1: the die with the smaller tiles (see the specification, Area).
# The locked outline goal stays as well.
[[goal]]
figure = "die_area_um2"
max = 5850000
