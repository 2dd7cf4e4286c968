include = "signoff/tg_tile.limits.toml"
design = "designs/tg_tile.json"

[files]
synth = "build/tg_tile/synth/tg_tile.v"
def = "build/tg_tile/final/tg_tile.def"
gds = "build/tg_tile/final/tg_tile.gds"

# METAL-ONLY CHANGE
# Release 1.4.1 is release 1.4's routed tile with new metal and via layers
# alone. The start is release 1.4's routed tile, rebuilt from its commit,
# and the reference of the equivalence check is the synthesized RTL of
# release 1.4.1.
[frozen]
start = "build/base_1_4/build/tg_tile/final/tg_tile.def"
keep = [
    "ports",        # the change reaches no port
    "clock_tree",   # the spare flop keeps the leaf of the gated clock that it stood on
    "placement",    # no cell of release 1.4 moves or goes
    "base_layers",  # the same cells in the same places, fill included: new metal masks only
    "pins",         # the pin shapes that the top's abstract holds
    "pin_order",
    "outline",
]
# The signal router stops at Metal4, so the grid's straps and their vias
# above it keep release 1.4's masks.
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "Release 1.4.1 adds the sticky overflow bit from spare cells on release 1.4's routed tile. The logic and netlist checks are left out, because spare pins move to other nets and the function changes, which the equivalence check against the changed RTL judges instead."

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tg_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tg_tile.shift.sdc"]

# The scan capture cycle, which the specification's test section defines.
# The locked limits name func and shift only, so its clock stands here.
[[mode]]
name = "capture"
sdc = ["constraints/tg_tile.capture.sdc"]

[[timing.clock]]
name = "tclk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

# PORT BUDGETS
# The tile's ports are registered at its edge. An input budget is the share
# of the cycle that the top's own launch and wires take.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "offset_data*"
input_ns = [0.1, 4.766]

[[timing.port]]
name = "rst_n"
input_ns = [0.1, 2.666]

[[timing.port]]
name = "scan_en"
input_ns = [0.1, 2.666]

[[timing.port]]
name = "link_rst"
input_ns = [0.1, 4.466]

[[timing.port]]
name = "wake"
input_ns = [0.1, 4.466]

[[timing.port]]
name = "pf_valid"
input_ns = [0.1, 4.466]

[[timing.port]]
name = "pf_set*"
input_ns = [0.1, 4.466]

[[timing.port]]
name = "pf_control*"
input_ns = [0.1, 4.466]

[[timing.port]]
name = "pf_period*"
input_ns = [0.1, 4.466]

[[timing.port]]
name = "pf_end"
input_ns = [0.1, 4.466]

[[timing.port]]
name = "burst_start"
input_ns = [0.1, 4.466]

[[timing.port]]
name = "cfg_*"
input_ns = [0.1, 4.466]

[[timing.port]]
name = "status_sel*"
input_ns = [0.1, 4.466]

[[timing.port]]
name = "test_mode"
input_ns = [0.1, 4.466]

[[timing.port]]
name = "pf_taken"
output_ns = [0.0, 4.466]

[[timing.port]]
name = "status_word*"
output_ns = [0.0, 4.466]

[[timing.port]]
name = "state*"
output_ns = [0.0, 4.466]

[[timing.port]]
name = "busy"
output_ns = [0.0, 4.466]

[[timing.port]]
name = "sticky*"
output_ns = [0.0, 4.466]

[[timing.port]]
name = "rd_*"
output_ns = [0.0, 4.966]

[[timing.port]]
name = "edge_*"                # 3.77 ns from the tclk port, less the top's clock path
output_ns = [0.0, 5.4]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.1, 4.466]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.466]

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.1, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]

# Release 1.1: the tile at the specification's planned 0.7 mm2 (see the
# specification, Area). The locked outline goal above it stays as well.
[[goal]]
figure = "die_area_um2"
max = 720000
