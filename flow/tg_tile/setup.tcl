# NETLIST AND CONSTRAINTS
set netlist         $build_dir/synth/tg_tile.v
set flow_sdc        constraints/tg_tile.func.sdc
set flow_free_ports {test_mode scan_en}

# OUTLINE
# Four tiles and their 20 um channels fit the die's width, so the tile's
# width stays at 632 um. The height gives 299 rows, which hold the routed
# cell area of the tile, clock tree and repairs included, at 68%, within
# a die of at most 720,000 um2.
set tile_width      632.16
set tile_height     1137.78
# The rows stop one site short of the west and east edges, so that the
# rails and Metal5 straps do not reach the edge and become supply pins. A
# row of margin stays at the north and south edges, whose Metal4 pins would
# otherwise meet the via stacks of the last rails.
set core_margin_x   0.48
set core_margin_y   3.78
set utilization_max 68.0          ;# percent of the core, routed
set repair_utilization_max 68.8   ;# for the repair on the global routes, under the band's 69

# LAYERS
set signal_layers   Metal2-Metal4 ;# Metal1 carries pin access only
set top_signal_layer Metal4
set pin_layer_across_north_south Metal4
set pin_layer_across_west_east  Metal3

# POWER GRID
# TopMetal1 straps are the tile's supply pins, which the top joins from
# TopMetal2. Metal5 straps run along the middle of a row, between its rails.
set grid_pin_layer  TopMetal1
set tm1_width       2.2
set tm1_pitch       75.6
set m5_width        1.2
set m5_pitch        37.8

# SCAN
set scan_chain_count 6
set scan_pairs {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_pin SCE
set scan_data_pin   SCD
set scan_out_pin    Q
set scan_enable_port scan_en
# Six chains carry the tile's 4,300 flops, so a chain holds about 720.
set scan_chain_max  760
set scan_in_ports   {}
set scan_out_ports  {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend scan_in_ports "scan_in\[$chain\]"
    lappend scan_out_ports "scan_out\[$chain\]"
}
# First stages of synchronizers, which must not end a chain.
set sync_first_stage {first_stage}

# PLACEMENT
set place_density   0.72

# TIMING REPAIR
# The hold margin covers the step from estimated to extracted wires.
set hold_margin       0.03

# SPARE CELLS
# Every logic cell has a cluster of spare cells within this many microns.
# Three by five rectangles of 210 x 225 um cover the tile's logic with a
# half-diagonal of 154 um, where 150 um would take three by six.
set spare_radius      155.0
# Detailed routing starts only from at least this setup slack at global
# route.
set route_slack_floor -0.05

# TARGETS OF THE FLOORPLAN CHECK
# Edge of each port, by the first pattern that matches it.
set pin_sides {
    tclk        top
    edge_valid* bottom
    edge_fine*  bottom
    scan_in*    left
    scan_en     left
    test_mode   left
    scan_out*   right
    *           top
}
set clock_port      tclk
set macro_orientations {}         ;# the tile holds no macros
set limits_file     signoff/tg_tile.limits.toml
