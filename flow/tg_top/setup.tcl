# NETLIST AND CONSTRAINTS
set netlist         $build_dir/synth/tg_top.v
set flow_sdc        constraints/tg_top.func.sdc
set flow_free_ports {scan_en}     ;# test_mode stays 0: its reset bypass is timed in shift mode

# MACRO VIEWS
# The tiles come as the abstract and, once written, the slow timing view of
# the placed tile. Without that view the tiles are black boxes to timing.
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set offset_macro  RM_IHPSG13_1P_256x64_c2_bm_bist
set period_macro  RM_IHPSG13_1P_256x32_c2_bm_bist
set tile_macro    tg_tile
set offset_slot_pattern {(\d+)\D+(\d+)}   ;# group, then macro, in an offset macro's name
set macro_lefs    [list $sram_dir/lef/$offset_macro.lef $sram_dir/lef/$period_macro.lef $::env(TILE_LEF)]
set macro_libs    [list $sram_dir/lib/${offset_macro}_slow_1p08V_125C.lib $sram_dir/lib/${period_macro}_slow_1p08V_125C.lib]
if {[info exists ::env(TILE_SLOW_LIB)] && [file exists $::env(TILE_SLOW_LIB)]} {
    lappend macro_libs $::env(TILE_SLOW_LIB)
}

# The back end loads the slow and fast corners together, each with its own
# views of the macros.
set tile_view_dir [file dirname $::env(TILE_SLOW_LIB)]
set macro_corner_libs {}
foreach {corner sram_corner} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} {
    dict set macro_corner_libs $corner [list $sram_dir/lib/${offset_macro}_$sram_corner.lib \
        $sram_dir/lib/${period_macro}_$sram_corner.lib $tile_view_dir/${tile_macro}_$corner.lib]
}

proc read_corners {corners} {
    read_kit $corners $::macro_lefs
    foreach corner $corners {
        foreach lib [dict get $::macro_corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# OUTLINE
# The die is as wide as the macro row and as tall as the tiles, the strip
# for the top's own logic and the macro row.
set strip_height    320.0         ;# between the tiles and the offset macros
set end_gap         40.0          ;# west and east of the macro row
set offset_channel  60.0          ;# between the macros of a facing pair
set period_channel  70.0          ;# east of the stacked period macros
set macro_halo      4.8           ;# rows stop this far from a macro's side
set tile_lift       30.0          ;# south edge to the tiles
set tile_gap        20.0

# LAYERS
set signal_layers   Metal2-Metal5

# SCAN
# Chains 24 to 28 take the lclk flops and 29 to 31 the tclk flops. Each
# chain's input is on the west edge and its output on the east edge, as in
# the tiles.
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
set scan_chains {lclk {24 25 26 27 28} tclk {29 30 31}}
set scan_chain_max  600
# First stages of synchronizers, which must not end a chain.
set sync_first_stage {first_stage}

# PLACEMENT
set place_density   0.62

# CLOCK TREE AND TIMING REPAIR
set clock_cluster_size 8          ;# the kit's fanout limit holds on clock nets too
set hold_margin        0.1        ;# the step to extraction and the SRAM inputs' steep hold
set route_slack_floor  -0.05
set top_signal_layer   Metal5
