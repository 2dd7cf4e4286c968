source flow/lib/setup.tcl
source flow/lib/spares.tcl

read_kit {slow fast}
open_stage 3_3_spares
read_constraints
read_kit_wires
estimate_parasitics -placement

# CLOCK TREE
# The tile's clock gate is the root of the tree. The event queues' entries
# and the counters have a gate for each channel beside it on the free
# clock. The free clock net at the pin is built by hand, so that the root
# gate does not wait behind buffers that balance it against the side
# branches: behind a buffer of the pin's own, it carries the root gate, the
# buffer in front of the side gates and the one free register (wake_q),
# whose only load is the gates' enable. The side branches are balanced
# against the root's after the trees are built. The kit's fanout
# limit of 8 holds on clock nets as well, so no leaf cluster is larger than
# that.
set block [ord::get_db_block]
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set root_gates [lsearch -all -inline -glob [lmap gate $gates { get_full_name $gate }] u_clock_gate*]
if {[llength $root_gates] != 1} {
    error "expected one root clock gate, found [llength $root_gates]"
}
puts "clock gates: [llength $gates], root [lindex $root_gates 0]"
set root_gate [$block findInst [lindex $root_gates 0]]
set clock_net [$block findNet tclk]
set clock_pin [[lindex [[$block findBTerm tclk] getBPins] 0] getBBox]
set unit [$block getDbUnitsPerMicron]

# The cells on the free net stand in a row below the clock pin. The pin's
# own buffer keeps the port from meeting logic directly.
proc beside_pin {inst slot} {
    $inst setLocation [expr {[$::clock_pin xMin] + ($slot - 1) * 12 * $::unit}] [expr {[$::clock_pin yMin] - 12 * $::unit}]
    $inst setPlacementStatus PLACED
}
set input [insert_buffer -buffer_cell sg13g2_buf_16 -net tclk -buffer_name clock_input -net_name clock_free]
set input [$block findInst [get_full_name $input]]
set clock_net [[$input findITerm X] getNet]
$input setLocation [$clock_pin xMin] [expr {[$clock_pin yMin] - 6 * $unit}]
$input setPlacementStatus PLACED
beside_pin $root_gate 0

# SIDE GATES
# The side gates take the free clock through a buffer of their own, so that
# the pin's net stays short.
set side_pins {}
foreach gate $gates {
    if {[string match u_clock_gate* [get_full_name $gate]]} continue
    lappend side_pins [get_pins [get_full_name $gate]/CLK]
}
set side [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $side_pins -buffer_name clock_side -net_name clock_side]
beside_pin [$block findInst [get_full_name $side]] 1
set side_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $side]/X]]]
puts "side gates behind [get_full_name $side]: [llength $side_pins]"

# EDGE OUTPUT REGISTERS
# The registers that drive the edge ports, for the reports below.
set edge_registers {}
foreach port [get_ports {edge_valid[*] edge_fine[*]}] {
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
    set source [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]] -filter "direction == output"]
    set register [get_cells -of_objects $source]
    if {![string match sg13g2_sdfrbpq* [get_property $register ref_name]]} {
        error "[get_full_name $port] is not driven by a register through its buffer: [get_full_name $register]"
    }
    lappend edge_registers [get_full_name $register]
}
set edge_registers [lsort -unique $edge_registers]
puts "edge output registers: [llength $edge_registers]"
global_connect
detailed_placement

set free_loads [lmap iterm [$clock_net getITerms] {
    if {[$iterm getInst] eq $input} continue
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
if {[llength $free_loads] != 3} {
    error "expected three loads on the free clock net, found: $free_loads"
}
puts "free clock net: $free_loads"

# TREES BELOW THE GATES
# Each gate's net and the side buffer's net get a tree of their own,
# balanced within itself (no skew on purpose, -max_skew 0), of inverters
# and the strongest buffer. Given room for skew, the builder spent it on
# setup paths with twice the tree cells.
set gated_nets [lsort -unique [lmap gate [concat [get_cells -filter "ref_name == sg13g2_slgcp_1" *]] {
    get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
}]]
set clock_cluster_size   8
clock_tree_synthesis -clk_nets [concat $side_net $gated_nets] -sink_clustering_size $clock_cluster_size -max_skew 0 \
    -buf_list {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_16}
detailed_placement

# BALANCE OF THE SIDE BRANCHES
# The side gates' trees are shallower than the root gate's, so their
# registers would clock up to 0.35 ns earlier than the rest, which every
# path from the rest into the counters would pay. Each side gate takes a
# delay cell at its clock input until its registers' mean arrival meets
# the root gate's at the slow corner, within half the smallest step.
proc gate_sinks {gate} {
    set pins {}
    set front [list [[$gate findITerm GCLK] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $pins
}
proc mean_arrival {pins} {
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set target [mean_arrival [gate_sinks $root_gate]]
set side_gates [lmap gate $gates {
    if {[string match u_clock_gate* [get_full_name $gate]]} continue
    $block findInst [get_full_name $gate]
}]
set pad_cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.32 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_2 0.12}
set pads 0
for {set round 0} {$round < 6} {incr round} {
    set added 0
    foreach gate $side_gates {
        set short [expr {$target - [mean_arrival [gate_sinks $gate]]}]
        foreach {master delay} $pad_cells {
            if {$delay <= $short + 0.06} break
        }
        if {$delay > $short + 0.06} continue
        insert_buffer -buffer_cell $master -load_pins [get_pins [$gate getName]/CLK] \
            -buffer_name clock_pad_$pads -net_name clock_pad_$pads
        incr pads
        incr added
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}
puts [format "side gates padded with %d cells to the root gate's registers at %.3f ns" $pads $target]
foreach gate $side_gates {
    puts [format "  %s %.3f ns" [$gate getName] [mean_arrival [gate_sinks $gate]]]
}

# The free register takes delay cells in the same way, so that it counts
# with the rest in the block's skew. Its only load is the gates' enable,
# which a later clock leaves 6 ns of slack.
set wake_pin [get_pins {wake_q$_DFF_PN0_/CLK}]
for {set round 0} {$round < 8} {incr round} {
    set short [expr {$target - [get_property $wake_pin arrival_max_rise]}]
    foreach {master delay} $pad_cells {
        if {$delay <= $short + 0.06} break
    }
    if {$delay > $short + 0.06} break
    insert_buffer -buffer_cell $master -load_pins $wake_pin -buffer_name clock_pad_$pads -net_name clock_pad_$pads
    incr pads
    detailed_placement
    estimate_parasitics -placement
}
puts [format "wake_q's clock at %.3f ns" [get_property $wake_pin arrival_max_rise]]

# PORT BUDGETS AFTER THE TREE
# The SDC measures its port delays from the mean clock arrival once the
# tree is built, so it is read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold are repaired at both corners at once. With the side
# branches balanced, most paths have slack to spare, and recovery on half
# of them takes back area that the placement's repair spent, as at the top.
repair_timing -setup
repair_timing -recover_power 50
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area] - $area_before_hold}]
puts [format "hold repair: %.0f um2, %.2f%% of the cell area" $hold_area [expr {100 * $hold_area / [cell_area]}]]

# SPARE FLOPS
# Each spare flop's clock joins the nearest leaf of the built tree.
puts "spare flops clocked: [clock_spare_flops]"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3 > $report_dir/4_1_cts_latency_$corner.txt
    report_clock_skew -scenes $corner -digits 3 > $report_dir/4_1_cts_skew_$corner.txt
    puts "$corner: mean clock arrival [format %.3f [mean_clock_arrival tclk $corner]] ns"
    set arrivals [lmap name $edge_registers { get_property [get_pins $name/CLK] arrival_max_rise }]
    puts [format "$corner: edge output registers' clock %.3f to %.3f ns" \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
report_stage 4_1_cts
save_stage 4_1_cts
