source flow/lib/setup.tcl
source flow/lib/spares.tcl

read_corners {slow fast}
open_stage 3_3_spares
read_constraints
read_kit_wires
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]

# STALE HOLD BUFFERS
# Placement put these in against ideal clocks. Hold is repaired again on
# the built tree.
set stale {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend stale [$inst getName]
    }
}
if {[llength $stale]} {
    remove_buffers {*}$stale
}
puts "hold buffers of the placement removed: [llength $stale]"

# TILE TREES
foreach corner {slow fast} {
    dict set tile_delays $corner [tile_insertion_delay $corner]
    puts [format "tree inside a tile at %s: %.3f ns" $corner [dict get $tile_delays $corner]]
}

# FLOORPLAN OF THE TREE
# The trunk runs in the first rows above the tiles. Each tile has a node
# above its clock pin, and a channel is a gap between two columns of table
# macros.
lassign [core_box] core_left core_bottom core_right core_top

set tiles {}
set columns {}
set macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tile_macro} {
        lappend tiles [list [lindex [box_centre [[$inst findITerm tclk] getBBox]] 0] $inst]
    } elseif {[$master isBlock]} {
        set box [$inst getBBox]
        lappend columns [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]]]
        lappend macro_clock_pins [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]
    }
}
set tiles [lsort -real -index 0 $tiles]
set node_x [lmap tile $tiles { lindex $tile 0 }]
set tile_insts [lmap tile $tiles { lindex $tile 1 }]
set trunk_y [expr {[microns [[[lindex $tile_insts 0] getBBox] yMax]] + 8.0}]

set columns [lsort -real -index 0 -unique $columns]
set macro_bottom [tcl::mathfunc::min {*}[lmap column $columns { lindex $column 2 }]]
set channels {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > 20.0} {
        lappend channels [list [lindex $left 1] [lindex $right 0]]
    }
}

# CELLS OF THE TRUNK
set trunk_master sg13g2_buf_16
set tap_master   sg13g2_buf_8
set trunk_cells {}

set site [find_site $kit_site]
proc clock_cell {name master x y} {
    global block db trunk_cells site
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set step [$site getWidth]
    set row [$site getHeight]
    $inst setOrient R0
    $inst setLocation [expr {round([dbu $x] / double($step)) * $step}] [expr {round([dbu $y] / double($row)) * $row}]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    return $inst
}

# A buffer at x y fed from the net from; returns the net that it drives.
proc clock_stage {name master x y from} {
    set inst [clock_cell $name $master $x $y]
    [$inst findITerm A] connect $from
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# Every sink leaves the port's net and joins a tap below.
set tclk_net [$block findNet tclk]
set sinks [$tclk_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}

# ROOT AND FEED
# The port is at the southwest corner, below tile 0. The feed climbs the
# west end gap, which has no rows, in one wire to the strip and runs east
# to the middle of the strip.
lassign [box_centre [[$block findBTerm tclk] getBBox]] port_x port_y
set feed_x [expr {$core_left + 2.0}]
set root [clock_stage clock_root $trunk_master $feed_x [expr {max($core_bottom, $port_y - 2.0)}] $tclk_net]
set feed [clock_stage clock_feed_0 $trunk_master $feed_x $trunk_y $root]

set half_x [list [expr {([lindex $node_x 0] + [lindex $node_x 1]) / 2}] [expr {([lindex $node_x 2] + [lindex $node_x 3]) / 2}]]
set centre_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]
set feed_steps [expr {int(ceil(($centre_x - $feed_x) / 330.0))}]
for {set step 1} {$step < $feed_steps} {incr step} {
    set x [expr {$feed_x + $step * ($centre_x - $feed_x) / $feed_steps}]
    set feed [clock_stage clock_feed_$step $trunk_master $x $trunk_y $feed]
}
set centre_net [clock_stage clock_centre $trunk_master $centre_x $trunk_y $feed]

# BALANCED TRUNK
# From the middle of the strip an H-tree of two levels, each branch of the
# same length and stages, reaches the four tile nodes.
set node_nets {}
foreach side {0 1} x [list [lindex $half_x 0] [lindex $half_x 1]] {
    set middle [clock_stage clock_half_${side}_a $trunk_master [expr {($centre_x + $x) / 2}] $trunk_y $centre_net]
    set half [clock_stage clock_half_$side $trunk_master $x $trunk_y $middle]
    foreach index [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
        lappend node_nets [clock_stage clock_node_$index $trunk_master [lindex $node_x $index] $trunk_y $half]
    }
}

proc nearest_node {x} {
    set best 0
    foreach index {1 2 3} {
        if {abs($x - [lindex $::node_x $index]) < abs($x - [lindex $::node_x $best])} {
            set best $index
        }
    }
    return $best
}

# TAPS
# A tile takes a tap of its own at its clock pin. A channel has a buffer at
# its mouth that feeds two taps: one for the registers in the channel and
# one at the height of its macros' clock pins, which is the earlier. Each
# macro has two clock pins on one net, A_CLK and A_BIST_CLK. The
# strip's registers take one tap for each half of a tile's width.
foreach index {0 1 2 3} {
    clock_stage clock_tap_tile_$index $tap_master [lindex $node_x $index] [expr {$trunk_y + 3.78}] [lindex $node_nets $index]
}

set channel_taps {}
set index 0
foreach channel $channels {
    lassign $channel left right
    set x [expr {($left + $right) / 2}]
    set mouth [clock_stage clock_mouth_$index $tap_master $x [expr {$macro_bottom - 8.0}] [lindex $node_nets [nearest_node $x]]]
    set pins {}
    foreach iterm $macro_clock_pins {
        set pin_x [lindex [box_centre [$iterm getBBox]] 0]
        if {$pin_x >= $left - 1.0 && $pin_x <= $right + 1.0} {
            lappend pins $iterm
        }
    }
    set height [expr {[tcl::mathop::+ {*}[lmap iterm $pins { lindex [box_centre [$iterm getBBox]] 1 }]] / [llength $pins]}]
    set macro_net [clock_stage clock_tap_macros_$index $tap_master $x $height $mouth]
    foreach iterm $pins {
        $iterm connect $macro_net
    }
    lappend channel_taps [list $left $right [clock_stage clock_tap_channel_$index $tap_master $x [expr {$macro_bottom + 20.0}] $mouth]]
    incr index
}

set strip_taps {}
foreach index {0 1 2 3} {
    foreach half {0 1} {
        set net [odb::dbNet_create $block clock_tap_strip_${index}_${half}_net]
        $net setSigType CLOCK
        lappend strip_taps $net
    }
}

foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $tile_macro} {
        $iterm connect [$block findNet clock_tap_tile_[lsearch $tile_insts $inst]_net]
        continue
    }
    if {[$master isBlock]} continue
    lassign [box_centre [$inst getBBox]] x y
    if {$y > $macro_bottom - 4.0} {
        set best {}
        foreach tap $channel_taps {
            lassign $tap left right net
            set gap [expr {max(0.0, $left - $x, $x - $right)}]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $net]
            }
        }
        $iterm connect [lindex $best 1]
        continue
    }
    set node [nearest_node $x]
    $iterm connect [lindex $strip_taps [expr {2 * $node + ($x < [lindex $node_x $node] ? 0 : 1)}]]
}
foreach iterm $sinks {
    if {[$iterm getNet] eq "NULL"} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no tap"
    }
}

# A strip tap stands at the centre of its registers. A half of a tile's
# width that holds no tclk register of the strip gets no tap.
foreach net $strip_taps {
    if {[llength [$net getITerms]] == 0} {
        puts "no strip registers for [$net getName]"
        odb::dbNet_destroy $net
        continue
    }
    regexp {clock_tap_strip_(\d)_(\d)_net} [$net getName] -> index half
    set places [lmap iterm [$net getITerms] { box_centre [[$iterm getInst] getBBox] }]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
    set inst [clock_cell clock_tap_strip_${index}_$half $tap_master $x $y]
    [$inst findITerm A] connect [lindex $node_nets $index]
    [$inst findITerm X] connect $net
}

global_connect
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
set trunk_names [lmap inst $trunk_cells { $inst getName }]
set_dont_touch [get_cells $trunk_names]
puts "trunk and taps: [llength $trunk_cells] cells, [llength $channels] channels"

# TREES BELOW THE TAPS
# lclk has no trunk. It enters at the north edge, comes down the centre
# channel and gets a tree of its own in the strip.
set register_taps [lmap tap [dict keys [clock_taps]] {
    if {[regexp {^(tile|macros)_} $tap]} continue
    string cat clock_tap_${tap}_net
}]
set clock_skew_max 0.3
clock_tree_synthesis -clk_nets [concat lclk $register_taps] \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_skew_max

# A tap with few registers can get more leaf buffers than the fanout limit
# allows, since the tap cell is held. Such a tap gets one more level.
unset_dont_touch [get_cells $trunk_names]
foreach name $register_taps {
    set loads [lmap iterm [[$block findNet $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        list [lindex [box_centre [[$iterm getInst] getBBox]] 0] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    if {[llength $loads] <= $clock_cluster_size} continue
    set loads [lsort -real -index 0 $loads]
    set parts [expr {int(ceil([llength $loads] / double($clock_cluster_size)))}]
    set size [expr {int(ceil([llength $loads] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
        set pins [lmap load [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] { lindex $load 1 }]
        lappend trunk_cells [$block findInst [get_full_name [insert_buffer -buffer_cell $tap_master \
            -load_pins $pins -buffer_name ${name}_split_$part -net_name ${name}_split_$part]]]
    }
    puts "[llength $loads] loads of $name split over $parts buffers"
}
detailed_placement
estimate_parasitics -placement

# BALANCE
# The tiles' registers come last, behind the tree inside each tile. Every
# other tap is padded with delay cells at its input until its registers
# meet the tiles' mean arrival at the slow corner, and the macro clock pins
# are left a set lead ahead. A delay cell slows at the slow corner about as
# much as the tiles' own buffers do, so the balance holds at the fast one.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set tap_pins {}
dict for {tap net} [clock_taps] {
    dict set tap_pins $tap [tree_sinks $net]
}
proc slow_mean {tap} {
    lindex [tap_arrival $tap [dict get $::tap_pins $tap] slow [dict get $::tile_delays slow]] 0
}

set macro_lead 0.3
set pad_cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.32 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_2 0.12}
set target [tcl::mathfunc::max {*}[lmap tap [dict keys $tap_pins] {
    if {![string match tile_* $tap]} continue
    slow_mean $tap
}]]
puts [format "tiles' registers at slow: %.3f ns" $target]
set pads 0
for {set round 0} {$round < 10} {incr round} {
    set added 0
    dict for {tap net} [clock_taps] {
        if {[string match tile_* $tap]} continue
        set short [expr {$target - ([string match macros_* $tap] ? $macro_lead : 0.0) - [slow_mean $tap]}]
        foreach {master delay} $pad_cells {
            if {$delay <= $short + 0.04} break
        }
        if {$delay > $short + 0.04} continue
        set input [[[$net getFirstOutput] getInst] findITerm A]
        set feed [$input getNet]
        $input disconnect
        lassign [box_centre [[$input getInst] getBBox]] x y
        $input connect [clock_stage clock_pad_$pads $master $x $y $feed]
        incr pads
        incr added
    }
    if {!$added} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $trunk_cells { $inst getName }]]
puts "delay cells in the trunk: $pads"
report_clock_taps $report_dir/4_1_cts_taps_tree.txt $tile_delays

# RESET INTO THE TILES
# Placement buffers the tclk reset as one tree for all its registers, and
# the tiles' reset pins can end up 20 buffers deep in it, which the tiles'
# reset recovery cannot take. The four pins get a net of their own from the
# tree's root, which repair then buffers along the strip.
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp $::kit_buffer_pattern [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set reset_pins [lmap tile $tile_insts { $tile findITerm rst_n }]
set reset_root [lsort -unique [lmap iterm $reset_pins { [tree_root [$iterm getNet]] getName }]]
if {[llength $reset_root] != 1} {
    error "the tiles' reset pins come from [llength $reset_root] roots: $reset_root"
}
set reset_root [$block findNet $reset_root]
lassign [box_centre [[[$reset_root getFirstOutput] getInst] getBBox]] x y
set reset_driver [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] tile_reset_driver]
$reset_driver setLocation [dbu $x] [dbu $y]
$reset_driver setPlacementStatus PLACED
[$reset_driver findITerm A] connect $reset_root
set tile_reset [odb::dbNet_create $block tile_reset]
[$reset_driver findITerm X] connect $tile_reset
foreach iterm $reset_pins {
    $iterm disconnect
    $iterm connect $tile_reset
}
global_connect

# TIMING REPAIR
# The SDC is read again on the balanced tree, so that the port budgets
# count from the registers' mean arrival.
read_constraints
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# AREA RECOVERY
# Placement buffers every long wire by its estimate. The setup repair above
# keeps its own resizing and buffer removal only if its worst slack ends no
# lower than it began, which a small change elsewhere decides: one run
# removed 4,044 buffers there and the next none (RSZ-9930), 68,000 um2
# apart. Recovery on half of the paths with slack makes the step the same
# in every run. Its sizing comes first and can spend the slack that the
# buffer removal needs, which then is taken back, 8,000 um2 apart between
# two netlists that differ by a few gates. A first recovery without sizing
# down removes the buffers, and the second sizes down.
repair_timing -recover_power 50 -skip_size_down
repair_timing -recover_power 50

# HOLD AT THE TABLE MACROS
puts "delay cells on the macros' write nets: [delay_macro_inputs $sram_hold_margin]"
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# SPARE FLOPS
# Each spare flop's clock joins the nearest leaf of the built tree.
puts "spare flops clocked: [clock_spare_flops]"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -include_internal_latency -digits 3 > $report_dir/4_1_cts_latency_$corner.txt
    report_clock_skew -scenes $corner -include_internal_latency -digits 3 > $report_dir/4_1_cts_skew_$corner.txt
}
report_clock_taps $report_dir/4_1_cts_taps.txt $tile_delays
report_stage 4_1_cts
report_top_stage 4_1_cts
save_stage 4_1_cts
