source flow/lib/setup.tcl
source $flow_lib/eco.tcl
source $flow_lib/metal_eco.tcl
set start [clock seconds]

# START
# The routed and filled database of a finished build, with its parasitics.
set start_dir $::env(METAL_ECO_START)
set corners {slow fast}
read_kit $corners
read_db $start_dir/6_final.odb
foreach corner $corners {
    read_spef -corner $corner $start_dir/final/${design}_$corner.spef
}
set ::clock_tree_built 1
read_constraints
set slacks_before [corner_slacks $corners]
set limits_before [eco_limits]

set change_file $::env(METAL_ECO_CHANGES)
set changes [read_change_list $change_file]
set pair_before [check_pair_slack $changes $pair_setup_floor]

# CHANGES
set before [layout_snapshot]
global_route -start_incremental
set done [apply_changes $changes]
set touched [metal_only_nets $before [layout_snapshot]]
puts "nets to route again: [llength $touched]"

# ROUTING
# Fill stays in place, since it is part of the base layers. Its only
# shapes are the Metal1 rails, so the router passes over it.
set layers_before [nets_layers $touched]
remove_wires $touched
global_route -end_incremental
set drc_report $report_dir/metal_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer
set violations [count_markers $drc_report]
set antennas [check_antennas -report_file $report_dir/metal_eco_antennas.txt]

set after [layout_snapshot]
metal_only_nets $before $after
set moved [lmap name [moved_wires $before $after {}] {
    if {$name in $touched} continue
    set name
}]

# RESULTS
save_stage 6_final
set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/${design}_power.v
extract_corners $final_dir $corners
read_constraints
set slacks_after [corner_slacks $corners]
set limits_after [eco_limits]
set pair_slacks [pair_slacks_after $pair_before]

# REPORT
set report $report_dir/metal_eco.txt
write_metal_eco_report $report $block_dir/metal_eco.tcl $start_dir $change_file $done $slacks_before $slacks_after \
    $limits_before $limits_after \
    $pair_slacks $layers_before $moved $violations $antennas [expr {[clock seconds] - $start}]
puts [read [set channel [open $report]]]
close $channel
# A change must leave no new slew, capacitance or fanout violation, such as
# a ninth load on a clock leaf of the kit's fanout limit of eight.
foreach kind {slew capacitance fanout} before $limits_before after $limits_after {
    if {$after > $before} {
        error "the change leaves $after $kind violations, where the start had $before"
    }
}
if {$violations > 0 || $antennas > 0} {
    error "$violations routing and $antennas antenna violations left"
}
