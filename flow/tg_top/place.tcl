source flow/lib/setup.tcl

read_kit slow $macro_lefs $macro_libs
open_stage 3_1_global_place
read_constraints
read_kit_wires

# TIE CELLS AT THE TABLE MACROS
# Synthesis leaves one tie cell of each value for the whole top, and most of
# their loads are the table macros' unused test and delay pins. Repair would
# give each of those pins a tie cell of its own (3,279 at 7.3 um2). One tie
# cell instead takes up to tie_group neighbouring pins of one macro edge,
# within a few microns, and stands in the row beside them; its net is kept
# out of repair. Loads other than table macro pins stay for repair.
set block [ord::get_db_block]
set tie_groups 0
set tie_pins 0
foreach tie [$block getInsts] {
    set tie_master [$tie getMaster]
    if {![regexp $kit_tie_pattern [$tie_master getName]]} continue
    set out NULL
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { set out $iterm }
    }
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    set by_macro {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $tie || ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tile_macro} continue
        lassign [box_centre [$iterm getBBox]] x y
        dict lappend by_macro [$inst getName] [list $y $x $iterm]
    }
    dict for {macro pins} $by_macro {
        set inst [$block findInst $macro]
        set box [$inst getBBox]
        set pins [lsort -real -index 0 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first $tie_group} {
            set group [lrange $pins $first [expr {$first + $tie_group - 1}]]
            set y [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
            set x [lindex $group 0 1]
            # Beside the macro edge that holds the pins, outside its halo.
            if {abs($x - [microns [$box xMin]]) < abs($x - [microns [$box xMax]])} {
                set x [expr {[microns [$box xMin]] - $macro_halo - [microns [$tie_master getWidth]]}]
            } else {
                set x [expr {[microns [$box xMax]] + $macro_halo}]
            }
            set name tie_[string map {\\ {} [ _ ] _ . _} $macro]_$tie_groups
            set cell [odb::dbInst_create $block $tie_master $name]
            $cell setLocation [dbu $x] [dbu $y]
            $cell setPlacementStatus PLACED
            set group_net [odb::dbNet_create $block ${name}_net]
            foreach pin $group {
                set iterm [lindex $pin 2]
                $iterm disconnect
                $iterm connect $group_net
            }
            [$cell findITerm [[$out getMTerm] getName]] connect $group_net
            $group_net setDoNotTouch 1
            incr tie_groups
            incr tie_pins [llength $group]
        }
    }
}
global_connect
puts "tie cells at the table macros: $tie_groups for $tie_pins pins"
detailed_placement

# PORT BUFFERS AND REPAIR
# Repair builds the scan enable's buffer tree with the other high-fanout
# nets, since the flow leaves scan_en free of case analysis.
estimate_parasitics -placement
buffer_ports

# Every port that switches keeps a buffer of its own.
puts "port buffers: [keep_port_buffers {tclk lclk test_mode}]"
set block [ord::get_db_block]

# Each edge output runs straight from its tile pin to its port buffer. Any
# cell on that wire adds to the edge's delay at the slow corner, where the
# vernier rule binds, so repairs must leave it alone, hold padding included.
set edge_nets {}
foreach bterm [$block getBTerms] {
    if {![string match edge_* [$bterm getName]]} continue
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            lappend edge_nets [[$iterm getNet] getName]
        }
    }
}
if {[llength $edge_nets] != 1408} {
    error "expected 1408 edge output nets before the port buffers, found [llength $edge_nets]"
}
set_dont_touch [get_nets $edge_nets]

repair_design
detailed_placement

# TIMING REPAIR
# Wires across the strip decide most paths, so setup is repaired on the
# placement, with ideal clocks, before the tree is built.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
write_scan_chains $report_dir/3_2_scan_chains.tsv [bus_bits scan_in] $scan_data_pin $scan_out_pin

# TIMING
estimate_parasitics -placement
report_stage 3_2_place

# The top's utilization counts its own cells over the rows that the tiles,
# the table macros and their halos leave.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set row_area [expr {$row_area / pow([$block getDbUnitsPerMicron], 2)}]
set own_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set own_area [expr {$own_area + double([$master getWidth]) * [$master getHeight]}]
}
set own_area [expr {$own_area / pow([$block getDbUnitsPerMicron], 2)}]
set summary [open $report_dir/3_2_place_summary.txt a]
puts $summary "row_area_um2 [format %.0f $row_area]"
puts $summary "own_cell_area_um2 [format %.0f $own_area]"
puts $summary "row_utilization_pct [format %.1f [expr {100 * $own_area / $row_area}]]"
close $summary

save_stage 3_2_place

# CONGESTION
# A first global route judges the channels. Its guides are not kept.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $report_dir/3_2_congestion.rpt
