source flow/lib/setup.tcl

read_kit {slow fast}
set route_stage $::env(ROUTE_STAGE)
set ::clock_tree_built 1

# GLOBAL ROUTE
# Metal2 keeps the most room in hand, because the cells' pins are reached
# from it. The 0.65 that served larger IHP blocks overflowed by 39 tracks
# over the channel 4 queue (runs/tile_grt_1.rst), so it is held at 0.4.
# With the side gates, two vertical edges over the queues of channels 4 and
# 5 came one track over capacity after the repair, so the vertical layers
# keep 0.35 and 0.15 in hand.
if {$route_stage eq "5_1_global_route"} {
    open_stage 4_1_cts
    read_constraints
    read_kit_wires

    set_global_routing_layer_adjustment Metal2 0.35
    set_global_routing_layer_adjustment Metal3 0.2
    set_global_routing_layer_adjustment Metal4 0.15
    set congestion_report $report_dir/5_1_congestion.rpt
    file delete -force $congestion_report $report_dir/5_1_congestion_reserve.rpt
    global_route -congestion_report_file $congestion_report -verbose

    # Timing on the global routes, with the new cells routed in place. The
    # repair keeps the tile inside its utilization band: left free, it
    # resized up on the global routes' estimates what the tree's repair had
    # taken back, and the routed tile came 0.1 to 0.2 points over the band
    # with 0.23 to 0.29 ns of setup slack (run spares_layout_1).
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    repair_timing -setup -max_utilization $repair_utilization_max
    repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {$repair_utilization_max + 0.1}]
    detailed_placement
    file delete -force $congestion_report
    global_route -end_incremental

    # The incremental route around the repaired nets can leave a few edges
    # over the queues one track over capacity, which a full route clears.
    if {[count_overflow_edges $congestion_report] > 0} {
        puts "incremental route: [count_overflow_edges $congestion_report] edges over capacity, routed again in full"
        file delete -force $congestion_report
        clear_route_markers
        global_route -congestion_report_file $congestion_report -verbose
    }

    # The vertical layers' reserve is there for the repair's incremental
    # route. Where the full route still leaves an edge over, that route
    # takes half of the reserve back.
    if {[count_overflow_edges $congestion_report] > 0} {
        puts "full route: [count_overflow_edges $congestion_report] edges over capacity, routed again with half the vertical reserve"
        set_global_routing_layer_adjustment Metal2 0.175
        set_global_routing_layer_adjustment Metal4 0.075
        set congestion_report $report_dir/5_1_congestion_reserve.rpt
        file delete -force $congestion_report
        clear_route_markers
        global_route -congestion_report_file $congestion_report -verbose
    }

    # The count is taken here, since the diodes' incremental route below
    # rewrites the report from the router's earlier state.
    set overflow_edges [count_overflow_edges $congestion_report]

    # Diodes now, so that the detailed route sees them.
    estimate_parasitics -global_routing
    repair_antennas sg13g2_antennanp -ratio_margin 30
    check_placement -verbose
    check_antennas -report_file $report_dir/5_1_antennas.txt

    report_stage 5_1_global_route
    save_stage 5_1_global_route

    # Detailed routing starts only from a global route without overflow and
    # with setup nearly met. The router ends with overflow left rather than
    # stop, so the overflowing edges are counted in its congestion report.
    puts "global route: $overflow_edges edges over capacity"
    if {$overflow_edges > 0} {
        error "global route overflows on $overflow_edges edges, see $congestion_report"
    }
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
