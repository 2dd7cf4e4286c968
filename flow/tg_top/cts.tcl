source flow/lib/setup.tcl

read_corners {slow fast}
open_stage 3_2_place
read_constraints
read_kit_wires
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]

# Clock arrival at a pin, midway between early and late, in ns.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\(tclk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no tclk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# TILE INSERTION DELAY
# With ideal clocks a tile's clock pin is timed ahead of its registers by
# the tree inside it, as its timing view gives it.
set tile_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_macro} {
        lappend tile_insts $inst
    }
}
set tile_insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tile_insts]
foreach corner {slow fast} {
    set inside [expr {-[clock_arrival [[lindex $tile_insts 0] getName]/tclk $corner]}]
    dict set tile_latency $corner $inside
    puts [format "tile insertion delay at %s: %.3f ns" $corner $inside]
}

# FLOORPLAN OF THE TREE
# The trunk runs in the first rows above the tiles. Each tile's node stands
# above its clock pin, the strip between two nodes is split at the middle,
# and a channel is the gap between two columns of table macros.
proc centre {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [core_box] core_left core_bottom core_right core_top
set strip_bottom [microns [[[lindex $tile_insts 0] getBBox] yMax]]
set trunk_y [expr {$strip_bottom + 8.0}]

set tile_pins {}
foreach tile $tile_insts {
    lappend tile_pins [centre [[$tile findITerm tclk] getBBox]]
}

set columns {}
set macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $tile_macro} continue
    set box [$inst getBBox]
    lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
    lappend macro_clock_pins [$inst findITerm A_CLK]
}
set columns [lsort -real -index 0 -unique $columns]
set macro_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tile_macro} continue
    microns [[$inst getBBox] yMin]
}]]
set channels {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > 20.0} {
        lappend channels [list [lindex $left 1] [lindex $right 0]]
    }
}
puts "channels: [llength $channels]"

# CELLS AND NETS OF THE TRUNK
set trunk_cells {}
proc clock_cell {name master x y} {
    global block db trunk_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set site_width [dbu 0.48]
    set row_height [dbu 3.78]
    $inst setOrient R0
    $inst setLocation [expr {round([dbu $x] / double($site_width)) * $site_width}] \
        [expr {round([dbu $y] / double($row_height)) * $row_height}]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# A new buffer at x y whose input joins from_net; returns its output net.
proc clock_stage {name master x y from_net} {
    set inst [clock_cell $name $master $x $y]
    [$inst findITerm A] connect $from_net
    set net [clock_net ${name}_net]
    [$inst findITerm X] connect $net
    return $net
}

# SINKS
set tclk_net [$block findNet tclk]
set sinks {}
foreach iterm [$tclk_net getITerms] {
    lappend sinks $iterm
}
foreach iterm $sinks {
    $iterm disconnect
}

# ROOT AND FEED
# The port is at the southwest corner, below tile 0. The feed climbs the
# west end gap, where no rows stand, in one wire to the strip, and then
# runs east to the middle of the strip.
lassign [centre [[$block findBTerm tclk] getBBox]] port_x port_y
set trunk_master sg13g2_buf_16
set tap_master sg13g2_buf_8
set root [clock_stage clock_root $trunk_master [expr {$core_left + 2.0}] [expr {max($core_bottom, $port_y - 2.0)}] $tclk_net]
set feed [clock_stage clock_feed_0 $trunk_master [expr {$core_left + 2.0}] $trunk_y $root]

set node_x [lmap pin $tile_pins { lindex $pin 0 }]
set half_x [list [expr {([lindex $node_x 0] + [lindex $node_x 1]) / 2}] [expr {([lindex $node_x 2] + [lindex $node_x 3]) / 2}]]
set centre_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]
set feed_x [expr {$core_left + 2.0}]
set feed_steps [expr {int(ceil(($centre_x - $feed_x) / 330.0))}]
for {set step 1} {$step < $feed_steps} {incr step} {
    set x [expr {$feed_x + $step * ($centre_x - $feed_x) / $feed_steps}]
    set feed [clock_stage clock_feed_$step $trunk_master $x $trunk_y $feed]
}
set centre_net [clock_stage clock_centre $trunk_master $centre_x $trunk_y $feed]

# BALANCED TRUNK
# From the middle an H-tree of two levels reaches the four tile nodes, each
# branch the same length and with the same stages.
set node_nets {}
foreach side {0 1} hx $half_x {
    set middle_x [expr {($centre_x + $hx) / 2}]
    set middle [clock_stage clock_half_${side}_a $trunk_master $middle_x $trunk_y $centre_net]
    set half [clock_stage clock_half_${side} $trunk_master $hx $trunk_y $middle]
    foreach index [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
        lappend node_nets [clock_stage clock_node_$index $trunk_master [lindex $node_x $index] $trunk_y $half]
    }
}

# TAPS
# Each sink joins a tap of the node of its tile. The tiles take their own
# tap at the clock pin. A channel's tap stands at its mouth and feeds the
# registers in it, and its two macro clock pins through a buffer of their
# own at the pins' height, an earlier tap than the registers' tree.
proc nearest_node {x} {
    global node_x
    set best 0
    foreach index {0 1 2 3} {
        if {abs($x - [lindex $node_x $index]) < abs($x - [lindex $node_x $best])} {
            set best $index
        }
    }
    return $best
}

set tap_nets {}
set groups {}
foreach tile $tile_insts index {0 1 2 3} {
    set net [clock_stage clock_tile_$index $tap_master [lindex $node_x $index] [expr {$trunk_y + 3.78}] [lindex $node_nets $index]]
    dict set groups tile_$index $net
}

set channel_nets {}
set index 0
foreach channel $channels {
    lassign $channel left right
    set x [expr {($left + $right) / 2}]
    set node [nearest_node $x]
    set mouth [clock_stage clock_channel_$index $tap_master $x [expr {$macro_bottom - 8.0}] [lindex $node_nets $node]]
    set pins {}
    foreach iterm $macro_clock_pins {
        lassign [centre [$iterm getBBox]] pin_x pin_y
        if {$pin_x >= $left - 1.0 && $pin_x <= $right + 1.0} {
            lappend pins $iterm
        }
    }
    set height [expr {[tcl::mathop::+ {*}[lmap iterm $pins { lindex [centre [$iterm getBBox]] 1 }]] / [llength $pins]}]
    set macro_net [clock_stage clock_macros_$index $tap_master $x $height $mouth]
    foreach iterm $pins {
        $iterm connect $macro_net
    }
    set register_net [clock_stage clock_channel_regs_$index $tap_master $x [expr {$macro_bottom + 20.0}] $mouth]
    dict set groups channel_$index $register_net
    dict set groups macros_$index $macro_net
    lappend channel_nets [list $left $right $register_net]
    lappend tap_nets $register_net
    incr index
}

# Strip taps: one for each half of a tile's width.
set strip_nets {}
for {set index 0} {$index < 4} {incr index} {
    foreach half {0 1} {
        lappend strip_nets [clock_net clock_strip_${index}_$half]
    }
}

# Sinks to their taps.
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $tile_macro} {
        set index [lsearch $tile_insts $inst]
        $iterm connect [dict get $groups tile_$index]
        continue
    }
    if {[$master isBlock]} continue
    lassign [centre [$inst getBBox]] x y
    if {$y > $macro_bottom - 4.0} {
        set best {}
        foreach channel $channel_nets {
            lassign $channel left right net
            set gap [expr {max(0.0, $left - $x, $x - $right)}]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $net]
            }
        }
        $iterm connect [lindex $best 1]
        continue
    }
    set node [nearest_node $x]
    set half [expr {$x < [lindex $node_x $node] ? 0 : 1}]
    $iterm connect [lindex $strip_nets [expr {2 * $node + $half}]]
}
foreach net $strip_nets index {0 0 1 1 2 2 3 3} half {0 1 0 1 0 1 0 1} {
    set loads [$net getITerms]
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [centre [[$iterm getInst] getBBox]] 0 }]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [centre [[$iterm getInst] getBBox]] 1 }]] / [llength $loads]}]
    set inst [clock_cell clock_strip_tap_${index}_$half $tap_master $x $y]
    [$inst findITerm A] connect [lindex $node_nets $index]
    [$inst findITerm X] connect $net
    dict set groups strip_${index}_$half $net
    lappend tap_nets $net
}
foreach iterm $sinks {
    if {[$iterm getNet] eq "NULL"} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no tap"
    }
}
global_connect
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $trunk_cells { $inst getName }]]
puts "trunk cells: [llength $trunk_cells]"

# TREES BELOW THE TAPS
set clock_skew_max 0.3
clock_tree_synthesis -clk_nets [concat lclk [lmap net $tap_nets { $net getName }]] \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_skew_max
estimate_parasitics -placement

# Sinks behind a net, through the buffers of the tree.
proc group_sinks {net} {
    set pins {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                } else {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $pins
}

# Mean clock arrival of a group's sinks at a corner, the tiles' own tree
# included.
proc group_arrival {group corner} {
    global groups group_pins tile_latency
    set times [lmap pin [dict get $group_pins $group] { clock_arrival $pin $corner }]
    if {[string match tile_* $group]} {
        set times [lmap time $times { expr {$time + [dict get $tile_latency $corner]} }]
    }
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set group_pins {}
dict for {group net} $groups {
    dict set group_pins $group [group_sinks $net]
}

# BALANCE
# The tiles' registers come last, behind the tree inside each tile. Every
# other tap is padded with delay cells at its input until its registers
# meet the tiles' mean arrival at the slow corner, and the macro clock pins
# come a set lead earlier. Delay cells keep about the speed ratio between
# the corners of the tiles' own buffers.
set macro_lead 0.3
set pad_cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.32 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_2 0.12}
set target [tcl::mathfunc::max {*}[lmap group [dict keys $groups] {
    if {![string match tile_* $group]} continue
    lindex [group_arrival $group slow] 0
}]]
puts [format "target arrival at slow: %.3f ns" $target]
unset_dont_touch [get_cells [lmap inst $trunk_cells { $inst getName }]]
set pads 0
for {set round 0} {$round < 10} {incr round} {
    set added 0
    dict for {group net} $groups {
        if {[string match tile_* $group]} continue
        set wanted [expr {[string match macros_* $group] ? $target - $macro_lead : $target}]
        set short [expr {$wanted - [lindex [group_arrival $group slow] 0]}]
        foreach {master delay} $pad_cells {
            if {$delay <= $short + 0.04} break
        }
        if {$delay > $short + 0.04} continue
        set tap [[$net getFirstOutput] getInst]
        set input [$tap findITerm A]
        set feed [$input getNet]
        $input disconnect
        lassign [$tap getLocation] x y
        set pad [clock_cell clock_pad_$pads $master [microns $x] [microns $y]]
        [$pad findITerm A] connect $feed
        set padded [clock_net clock_pad_${pads}_net]
        [$pad findITerm X] connect $padded
        $input connect $padded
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
puts "pad cells: $pads"

dict for {group net} $groups {
    set line [format "%-12s %4d sinks" $group [llength [dict get $group_pins $group]]]
    foreach corner {slow fast} {
        lassign [group_arrival $group $corner] mean early late
        append line [format "  %s %.3f (%.3f to %.3f)" $corner $mean $early $late]
    }
    puts $line
}
save_stage 4_1_cts
