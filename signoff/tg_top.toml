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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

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
