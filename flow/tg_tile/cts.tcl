source flow/lib/setup.tcl

read_kit {slow fast}
open_stage 3_2_place
read_constraints
read_kit_wires
estimate_parasitics -placement

# CLOCK TREE
# The tile's clock gate is the root of the tree, and the tree builder
# balances the gated branches against the one free register (wake_q). The
# kit's fanout limit of 8 holds on clock nets as well, so no leaf cluster
# is larger than that.
set gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gate] != 1} {
    error "expected one clock gate, found [llength $gate]"
}
puts "clock gate: [get_full_name $gate]"

set clock_skew_max       0.15
set clock_cluster_size   8
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_skew_max

# PORT BUDGETS AFTER THE TREE
# The SDC measures its port delays from the mean clock arrival once the
# tree is built, so it is read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold are repaired at both corners at once.
repair_timing -setup
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area] - $area_before_hold}]
puts [format "hold repair: %.0f um2, %.2f%% of the cell area" $hold_area [expr {100 * $hold_area / [cell_area]}]]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3 > $report_dir/4_1_cts_latency_$corner.txt
    report_clock_skew -scenes $corner -digits 3 > $report_dir/4_1_cts_skew_$corner.txt
    puts "$corner: mean clock arrival [format %.3f [mean_clock_arrival tclk $corner]] ns"
}
report_stage 4_1_cts
save_stage 4_1_cts
