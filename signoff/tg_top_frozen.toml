include = "signoff/tg_top.toml"

# METAL-ONLY CHANGE SINCE RELEASE 1.0
# Release 1.0.1 carries the TopMetal2 supply straps out to the west and east
# edges. Everything else, every layer below TopMetal2 included, must be as
# in release 1.0's routed top, which make release-1-0-layout rebuilds from
# its commit.
[frozen]
start = "build/release_1_0/build/tg_top/final/tg_top.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2"]
reason = "only the TopMetal2 supply straps change, out to the block's edges; their pin shapes change with them, so pin shapes are not kept"
