source flow/lib/setup.tcl

read_corners {slow fast}
set route_stage $::env(ROUTE_STAGE)
set ::clock_tree_built 1

if {$route_stage eq "5_1_global_route"} {
    open_stage 4_1_cts
    read_constraints
    read_kit_wires_by_corner {slow fast}
    set db [ord::get_db]
    set block [ord::get_db_block]

    # ANTENNAS AT THE TILES
    # The tiles' abstract gives each pin's gate, diffusion and partial metal
    # areas on the pin's layer, and the antenna check joins a tile's driver
    # to the net only on that layer. Antenna repair after global routing
    # therefore finds the nets across the tile edge that need a diode, and
    # puts one beside their gates alone.

    # GLOBAL ROUTE
    # Metal2 keeps the most room in hand, because the cells' pins are reached
    # from it. The router stops on overflow, since -allow_congestion is not
    # given. Edges filled past their adjusted capacity, where tracks are
    # still free, go to the congestion report.
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    set congestion_report $report_dir/5_1_congestion.rpt
    file delete -force $congestion_report
    global_route -congestion_report_file $congestion_report -verbose
    set crowded [count_markers $congestion_report]

    # Timing on the global routes, with the new cells routed in place.
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $route_setup_margin
    puts "delay cells on the macros' write nets: [delay_macro_inputs $sram_hold_margin]"
    repair_timing -hold -hold_margin $route_hold_margin
    detailed_placement
    global_route -end_incremental

    # The incremental route takes repaired nets around the crowded macro
    # channels, and gave back up to 0.27 ns of what the repair had gained,
    # so setup is repaired once more on the routes that it left.
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -setup
    detailed_placement
    global_route -end_incremental

    # Diodes now, so that the detailed route sees them.
    estimate_parasitics -global_routing
    repair_antennas sg13g2_antennanp -ratio_margin 30
    check_placement -verbose
    check_antennas -report_file $report_dir/5_1_antennas.txt

    report_stage 5_1_global_route
    report_top_stage 5_1_global_route
    save_stage 5_1_global_route

    # Detailed routing starts only from setup nearly met.
    set summary [open $report_dir/5_1_global_route_summary.txt a]
    puts $summary "overflow_edges 0"
    puts $summary "edges_over_adjusted_capacity $crowded"
    close $summary
    puts "global route: no overflow, $crowded edges over the adjusted capacity"
    if {[worst_slack -max] < $route_slack_floor} {
        error "setup slack [format %.3f [worst_slack -max]] ns at global route, under $route_slack_floor ns"
    }
}

# DETAILED ROUTE
if {$route_stage eq "5_2_detailed_route"} {
    open_stage 5_1_global_route
    read_constraints
    read_kit_wires

    detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
        -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer
    check_antennas -report_file $report_dir/5_2_antennas.txt

    set drc_report $report_dir/5_2_route_check.rpt
    file delete -force $drc_report
    detailed_route -check_only -output_drc $drc_report
    set violations [count_markers $drc_report]
    puts "detailed route: $violations violations"
    save_stage 5_2_detailed_route
    if {$violations > 0} {
        error "$violations routing violations left"
    }
}
