source flow/lib/setup.tcl
source $flow_lib/eco.tcl
set start [clock seconds]

read_corners {slow fast}
open_stage 5_2_detailed_route
set corners {slow fast}
set libraries {}
foreach corner $corners {
    dict set libraries $corner [concat [kit_liberty $corner] [dict get $macro_corner_libs $corner]]
}
define_eco_modes $libraries
set block [ord::get_db_block]

# EDGE OUTPUTS
# The wire from each tile's edge pin to its port buffer carries the edge
# rule, so it stays as routed: repair must not touch these nets, and the
# router must not move them. Placement marked them dont_touch, and they are
# marked again here in case the database lost the mark.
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

# TIMING OF THE ROUTED TOP
read_eco_timing $build_dir/eco $corners
set slacks_before [eco_slacks $corners]
set limits_before [eco_limits]
set slacks_after $slacks_before
set limits_after $limits_before

# REPAIR
# Only what sign-off would fail starts a repair. Setup then aims 20 ps past
# zero, because sign-off extracts the layout on its own. Hold aims just
# under zero: from zero up, the router's hold repair also pads every end
# that meets hold narrowly, which would only add cells here. Hold at the
# table macros is mended on the compact write nets first, as in routing.
set eco_setup_margin 0.02
set eco_hold_margin  -0.001

# The top keeps release 1.3's margins (flat setup 0.096 ns, hold 0.025 ns
# with the tiles): setup under 0.1 ns or hold under 0.02 ns counts as a
# miss here, and the repair then aims past that.
set eco_floors {0.1 0.02}
if {[eco_worst $corners max] < [lindex $eco_floors 0]} {
    set eco_setup_margin 0.12
}
if {[eco_worst $corners min] < [lindex $eco_floors 1]} {
    set eco_hold_margin 0.025
}
set misses [eco_misses $slacks_before $limits_before $eco_floors]
puts "misses: [list_misses $misses]"

set changes [dict create added {} removed {} resized {} moved {} nets {}]
if {[llength $misses]} {
    set before [layout_snapshot]
    global_route -start_incremental
    if {"limits" in $misses} {
        repair_design
    }
    if {"setup" in $misses} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {"hold" in $misses} {
        puts "delay cells on the macros' write nets: [delay_macro_inputs $eco_hold_margin]"
        if {[eco_worst $corners min] < 0} {
            repair_timing -hold -hold_margin $eco_hold_margin
        }
    }
    global_connect
    place_changed_cells $before
    set changes [layout_changes $before [layout_snapshot]]
}

# ROUTING
# Without a change the routed database passes on as it is, byte for byte.
# A copy keeps its source's time, which would leave it older than this
# stage's stamp, so it is given the present time.
set rerouted [dict get $changes nets]
set moved {}
if {[llength $rerouted] == 0} {
    foreach kind {odb def} {
        file copy -force $build_dir/5_2_detailed_route.$kind $build_dir/5_3_eco.$kind
        file mtime $build_dir/5_3_eco.$kind [clock seconds]
    }
    puts "no change: 5_2_detailed_route passes on as 5_3_eco"
} else {
    set violations [route_changed_nets $rerouted $report_dir/5_3_route_drc.rpt \
        $report_dir/5_3_route_check.rpt $top_signal_layer]
    set after [layout_snapshot]
    set moved [lmap name [moved_wires $before $after $edge_nets] {
        if {$name in $rerouted} continue
        set name
    }]
    check_antennas -report_file $report_dir/5_3_antennas.txt

    read_eco_timing $build_dir/eco $corners
    set slacks_after [eco_slacks $corners]
    set limits_after [eco_limits]
    save_stage 5_3_eco
    if {$violations > 0} {
        error "$violations routing violations left"
    }
}

# REPORT
write_eco_report $report_dir/5_3_eco.txt $block_dir/eco.tcl $corners $slacks_before $slacks_after \
    $limits_before $limits_after $changes $rerouted $moved [expr {[clock seconds] - $start}]
puts [read [set channel [open $report_dir/5_3_eco.txt]]]
close $channel
