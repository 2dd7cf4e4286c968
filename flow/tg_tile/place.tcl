source flow/lib/setup.tcl

read_kit slow
open_stage 3_1_global_place
read_constraints
read_kit_wires

# PORT BUFFERS AND REPAIR
# Repair builds the scan enable's buffer tree with the other high-fanout
# nets, since the flow leaves scan_en free of case analysis.
estimate_parasitics -placement
buffer_ports

# Every port that switches keeps a buffer of its own.
puts "port buffers: [keep_port_buffers {tclk test_mode}]"
repair_design

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
write_scan_chains $report_dir/3_2_scan_chains.tsv $scan_in_ports $scan_data_pin $scan_out_pin

# TIMING
estimate_parasitics -placement
report_stage 3_2_place
save_stage 3_2_place

# ABSTRACT
# The tile is not routed yet, so every layer it uses is blocked over the
# whole die, and the top cannot route across space that the tile's own
# wires will need.
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
