source flow/lib/setup.tcl

read_kit {slow fast}
open_stage 3_2_place
read_constraints
read_kit_wires
estimate_parasitics -placement

# CLOCK TREE
# The tile's clock gate is the root of the tree. The event queues' entries
# and the counters have a gate for each channel beside it on the free
# clock, and the tree builder balances these branches against the root's
# and against the one free register (wake_q). The kit's fanout limit of 8
# holds on clock nets as well, so no leaf cluster is larger than that.
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set root_gates [lsearch -all -inline -glob [lmap gate $gates { get_full_name $gate }] u_clock_gate*]
if {[llength $root_gates] != 1} {
    error "expected one root clock gate, found [llength $root_gates]"
}
puts "clock gates: [llength $gates], root [lindex $root_gates 0]"

# SIDE GATES
# The side gates take the free clock through a buffer of their own, so that
# the root gate keeps a short way from the clock pin, as it had with no
# side gates. The output registers' clock comes through the root gate.
set side_pins {}
foreach gate $gates {
    if {[string match u_clock_gate* [get_full_name $gate]]} continue
    lappend side_pins [get_pins [get_full_name $gate]/CLK]
}
set side [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $side_pins -buffer_name clock_side -net_name clock_side]
puts "side gates behind [get_full_name $side]: [llength $side_pins]"

# The tree is built balanced, with no skew on purpose (-max_skew 0), of
# inverters and the strongest buffer. Given room for skew, the builder spent
# it on setup paths with 1,394 tree cells of fanout 1 to 3 against about
# 640, and a tree of smaller buffers came 0.07 to 0.3 ns later at the
# output registers, whose clock sets the edge outputs' timing at the top.
set clock_cluster_size   8
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew 0 \
    -buf_list {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_16}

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
