# TARGETS
set utilization_routed 62        ;# percent of the core less the tiles, the macros and their keep-outs, routed
set tile_channel_max 25.0         ;# between neighbouring tiles
set macro_turns      {R90 R270 MXR90 MYR90}
set nwell_gap_min    1.8          ;# rule NW.b1, PWell between NWells of different nets

# Edge of each port, by the first pattern that matches it. The north pins
# are held to their stretch of the edge further down.
set pin_sides {
    tclk*       {left bottom}
    edge_valid* bottom
    edge_fine*  bottom
    scan_in*    left
    scan_en     left
    test_mode   left
    scan_out*   right
    *           top
}

# Every chain, the top's own and those that run through a tile and on
# through the top's flops. A tile chain counts the lengths of the tile's
# own chain report, which check-scan-top proves against the tile's netlist.
set scan_in_ports [bus_bits scan_in]
set scan_out_ports [bus_bits scan_out]
set scan_chain_count [llength $scan_in_ports]
set tile_report [file dirname [file dirname $::env(TILE_LEF)]]/reports/3_1_scan_chains.tsv
if {[catch {read_chain_report $tile_report} tile_chain_lengths]} {
    verdict scan_tile_report 0 $tile_chain_lengths
    set tile_chain_lengths {}
}

# MACROS AND TILES
set db [ord::get_db]
set offset_master [$db findMaster $offset_macro]
set period_master [$db findMaster $period_macro]
set tile_master [$db findMaster $tile_macro]
set offset_macros {}
set period_macros {}
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master == $offset_master} {
        lappend offset_macros $inst
    } elseif {$master == $period_master} {
        lappend period_macros $inst
    } elseif {$master == $tile_master} {
        lappend tiles $inst
    }
}
set complete [expr {[llength $offset_macros] == 16 && [llength $period_macros] == 2 && [llength $tiles] == 4}]
verdict macro_count $complete [format "%d offset macros, %d period macros, %d tiles (16, 2, 4)" \
    [llength $offset_macros] [llength $period_macros] [llength $tiles]]

set site [find_site $kit_site]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Rows stop macro_halo beside a macro and one row above and below it.
set block_halo [list $macro_halo $row_height]

proc box_um {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# Edge of a macro that holds its signal pins, from their mean position.
proc pin_edge_of {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set x [microns [expr {$x / $count}]]
    set y [microns [expr {$y / $count}]]
    lassign [box_um $inst] x0 y0 x1 y1
    set gaps [list [expr {$x - $x0}] west [expr {$x1 - $x}] east [expr {$y - $y0}] south [expr {$y1 - $y}] north]
    lindex [lsort -real -stride 2 -index 0 $gaps] 1
}

proc table_slot {inst} {
    if {![regexp $::offset_slot_pattern [$inst getName] -> group macro]} {
        return -1
    }
    expr {4 * $group + $macro}
}

proc by_west {a b} {
    expr {[[$a getBBox] xMin] < [[$b getBBox] xMin] ? -1 : 1}
}

if {$complete} {
    set offset_macros [lsort -command by_west $offset_macros]
    set period_macros [lsort -command by_west $period_macros]
    set tiles [lsort -command by_west $tiles]

    # OUTLINE
    # Die and core as the floorplan derives them from the settings and the
    # macro sizes. The core's sides snap to the site grid.
    set offset_width [microns [$offset_master getHeight]]
    set offset_height [microns [$offset_master getWidth]]
    set period_width [microns [$period_master getHeight]]
    set tile_height_set [microns [$tile_master getHeight]]
    set macro_row [expr {2 * $end_gap + 16 * $offset_width + 8 * $offset_channel + $period_width + $period_channel +
                         7 * $macro_back_gap}]
    set die_width_set [expr {ceil($macro_row / $site_width) * $site_width}]
    set core_left_set [expr {$end_gap - $macro_halo}]
    set core_bottom_set [expr {2 * $row_height}]
    set macro_row_top [expr {$tile_lift + $tile_height_set + $strip_height + $offset_height}]
    set core_top_set [expr {$core_bottom_set + ceil(($macro_row_top - $core_bottom_set) / $row_height) * $row_height}]
    set die_height_set [expr {$core_top_set + $core_bottom_set}]

    lassign [die_box] die_x0 die_y0 die_x1 die_y1
    verdict die_outline [expr {$die_x0 == 0 && $die_y0 == 0 &&
                               abs($die_x1 - $die_width_set) < 0.01 && abs($die_y1 - $die_height_set) < 0.01}] \
        [format "die %.2f x %.2f um, set %.2f x %.2f" $die_x1 $die_y1 $die_width_set $die_height_set]

    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set core_set [list $core_left_set $core_bottom_set [expr {$die_width_set - $core_left_set}] $core_top_set]
    set core_ok 1
    foreach actual [list $core_x0 $core_y0 $core_x1 $core_y1] wanted $core_set {
        if {abs($actual - $wanted) >= $site_width} {
            set core_ok 0
        }
    }
    verdict core_outline $core_ok [format "core %.2f %.2f %.2f %.2f um, set %.2f %.2f %.2f %.2f" \
        $core_x0 $core_y0 $core_x1 $core_y1 {*}$core_set]

    # TILE ROW
    set names {}
    set lows {}
    set orients {}
    set channels {}
    set previous_east {}
    foreach tile $tiles {
        lassign [box_um $tile] x0 y0 x1 y1
        lappend names [$tile getName]
        lappend lows [format %.2f $y0]
        lappend orients [$tile getOrient]
        if {$previous_east ne ""} {
            lappend channels [format %.2f [expr {$x0 - $previous_east}]]
        }
        set previous_east $x1
    }
    set row_ok [expr {$names eq {u_tile0 u_tile1 u_tile2 u_tile3} && [lsort -unique $orients] eq "R0"}]
    foreach low $lows {
        if {abs($low - $tile_lift) > 0.01} {
            set row_ok 0
        }
    }
    verdict tile_row $row_ok "west to east $names, $orients, [lindex $lows 0] um above the south edge (set $tile_lift)"
    verdict tile_channels [expr {[tcl::mathfunc::min {*}$channels] >= 0 && [tcl::mathfunc::max {*}$channels] <= $tile_channel_max}] \
        "channels $channels um, at most $tile_channel_max"

    # MACRO ROW
    # Offset macros stand west to east in slot order, their tops on the
    # core's top, and the period stack fills the slot between slots 7 and 8.
    set slots [lmap macro $offset_macros { table_slot $macro }]
    set tops [lsort -unique [lmap macro $offset_macros { format %.2f [lindex [box_um $macro] 3] }]]
    set west_of_stack [lindex $offset_macros 7]
    set east_of_stack [lindex $offset_macros 8]
    lassign [box_um [lindex $period_macros 0]] stack_x0 - stack_x1 -
    set row_ok [expr {$slots eq {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} && [llength $tops] == 1 &&
                      abs([lindex $tops 0] - $core_y1) < 0.01 &&
                      $stack_x0 >= [lindex [box_um $west_of_stack] 2] - 0.01 &&
                      $stack_x1 <= [lindex [box_um $east_of_stack] 0] + 0.01}]
    verdict macro_row $row_ok "slots west to east $slots, tops at $tops um, period stack between slots 7 and 8"

    # MACRO ORIENTATION
    # Every table macro is turned by 90 degrees. The two macros of a pair
    # turn their pin edges towards the channel between them.
    set wrong {}
    foreach macro [concat $offset_macros $period_macros] {
        if {[$macro getOrient] ni $macro_turns} {
            lappend wrong "[$macro getName] [$macro getOrient]"
        }
    }
    verdict macro_orientation [expr {[llength $wrong] == 0}] \
        "[llength $wrong] of 18 table macros not turned by 90 degrees [lrange $wrong 0 3]"

    set faults {}
    set widths {}
    foreach {west east} $offset_macros {
        set west_edge [pin_edge_of $west]
        set east_edge [pin_edge_of $east]
        set width [expr {[lindex [box_um $east] 0] - [lindex [box_um $west] 2]}]
        lappend widths [format %.2f $width]
        if {$west_edge ne "east" || $east_edge ne "west" || abs($width - $offset_channel) > 0.5} {
            lappend faults "[$west getName] pins $west_edge, [$east getName] pins $east_edge, channel [format %.2f $width]"
        }
    }
    verdict macro_pairs [expr {[llength $faults] == 0}] \
        "8 pairs with channels of [lsort -unique $widths] um (set $offset_channel), [llength $faults] not facing [lrange $faults 0 1]"

    # PERIOD STACK
    lassign $period_macros lower_macro upper_macro
    if {[[$lower_macro getBBox] yMin] > [[$upper_macro getBBox] yMin]} {
        lassign $period_macros upper_macro lower_macro
    }
    lassign [box_um $lower_macro] lower_x0 lower_y0 lower_x1 lower_y1
    lassign [box_um $upper_macro] upper_x0 upper_y0 upper_x1 upper_y1
    set edges [lmap macro $period_macros { pin_edge_of $macro }]
    set channel [expr {[lindex [box_um $east_of_stack] 0] - $upper_x1}]
    set overhang [expr {[lindex [box_um $west_of_stack] 1] - $lower_y0}]
    set stack_ok [expr {abs($lower_x0 - $upper_x0) < 0.01 && abs($lower_x1 - $upper_x1) < 0.01 &&
                        abs($lower_y1 - $upper_y0) < 0.01 && abs($upper_y1 - $core_y1) < 0.01 &&
                        [lsort -unique $edges] eq "east" && abs($channel - $period_channel) < 0.5}]
    verdict period_stack $stack_ok [format "%.2f um tall, %.2f um below the row, pins %s, channel %.2f um (set %.2f)" \
        [expr {$upper_y1 - $lower_y0}] $overhang $edges $channel $period_channel]

    # BACK-TO-BACK JOINTS
    # The array NWell reaches a table macro's back edge, so neighbouring
    # macros, the period stack among them, stand macro_back_gap apart or
    # more, and that setting keeps to NW.b1.
    set spans {}
    foreach macro [concat $offset_macros [lindex $period_macros 0]] {
        lassign [box_um $macro] x0 - x1 -
        lappend spans [list $x0 $x1]
    }
    set spans [lsort -real -index 0 $spans]
    set gaps {}
    set narrow 0
    foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
        set gap [expr {[lindex $east 0] - [lindex $west 1]}]
        lappend gaps $gap
        if {$gap < $macro_back_gap - 0.005} {
            incr narrow
        }
    }
    verdict macro_back_gaps [expr {$narrow == 0 && $macro_back_gap >= $nwell_gap_min}] \
        [format "narrowest gap between table macros %.2f um, %d under %.2f (set), NWell rule %.2f" \
            [tcl::mathfunc::min {*}$gaps] $narrow $macro_back_gap $nwell_gap_min]

    # NORTH EDGE
    # Links, sync, status and lclk cross the macro row only where no macro
    # stands: group 0 in the west end gap, the last group in the east one and
    # all else in the period channel.
    set windows [dict create \
        west   [list $die_x0 [lindex [box_um [lindex $offset_macros 0]] 0]] \
        centre [list $upper_x1 [lindex [box_um $east_of_stack] 0]] \
        east   [list [lindex [box_um [lindex $offset_macros end]] 2] $die_x1]]
    set groups [llength [bus_bits link_valid]]
    set link_width [expr {[llength [bus_bits link_data]] / max(1, $groups)}]
    set counts [dict create west 0 centre 0 east 0]
    set strays {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match link_* $name] && ![string match status_* $name] && $name ni {sync_start lclk lclk_rst_n}} continue
        set group -1
        regexp {^link_(?:valid|ready)\[(\d+)\]$} $name -> group
        if {[regexp {^link_data\[(\d+)\]$} $name -> bit]} {
            set group [expr {$bit / $link_width}]
        }
        set window centre
        if {$group == 0} {
            set window west
        } elseif {$group == $groups - 1} {
            set window east
        }
        lassign [dict get $windows $window] left right
        set box [$bterm getBBox]
        if {[microns [$box xMin]] >= $left && [microns [$box xMax]] <= $right && [microns [$box yMax]] >= $die_y1 - 0.01} {
            dict incr counts $window
        } else {
            lappend strays "$name not in the $window window"
        }
    }
    verdict north_pin_windows [expr {[llength $strays] == 0}] \
        "west [dict get $counts west], centre [dict get $counts centre], east [dict get $counts east], [llength $strays] elsewhere [lrange $strays 0 3]"

    # CLOCK CORNER
    # tclk and its reset enter southwest of tile 0.
    lassign [box_um [lindex $tiles 0]] corner_x corner_y - -
    set corner_ok 1
    set places {}
    foreach port {tclk tclk_rst_n} {
        set box [[$block findBTerm $port] getBBox]
        set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
        set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
        lappend places [format "%s at %.2f %.2f" $port $x $y]
        if {$x > $corner_x || $y > $corner_y} {
            set corner_ok 0
        }
    }
    verdict clock_corner $corner_ok "[join $places {, }] um, tile 0 from [format {%.2f %.2f} $corner_x $corner_y]"

    # EDGE OUTPUTS UNDER THEIR TILES
    set edge_valid [bus_bits edge_valid]
    set edge_fine [bus_bits edge_fine]
    set fine_width [expr {[llength $edge_fine] / max(1, [llength $edge_valid])}]
    set per_tile [expr {[llength $edge_valid] / [llength $tiles]}]
    set outside_tile 0
    for {set edge 0} {$edge < [llength $edge_valid]} {incr edge} {
        lassign [box_um [lindex $tiles [expr {$edge / $per_tile}]]] x0 - x1 -
        set first [expr {$fine_width * $edge}]
        foreach name [concat [lindex $edge_valid $edge] [lrange $edge_fine $first [expr {$first + $fine_width - 1}]]] {
            set box [[$block findBTerm $name] getBBox]
            if {[microns [$box xMin]] < $x0 || [microns [$box xMax]] > $x1} {
                incr outside_tile
            }
        }
    }
    verdict edge_outputs_under_tiles [expr {$outside_tile == 0 && [llength $edge_valid] > 0}] \
        "[llength $edge_valid] edges, $outside_tile pins outside their tile's span"
}
