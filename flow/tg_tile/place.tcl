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

# The edge outputs' delay from the tclk port binds at the top. Each edge
# register stands among the queue logic that feeds it, up to 0.5 mm from
# its pin, and its port buffer at the pin left that wire to the register
# (0.09 pF, 0.6 ns from clock to output). The buffer, of the stronger size,
# moves beside its register and drives the wire instead.
puts "edge output drivers: [size_edge_drivers sg13g2_buf_2]"
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {![string match edge_* [$bterm getName]]} continue
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set register [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    set box [$register getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
}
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
