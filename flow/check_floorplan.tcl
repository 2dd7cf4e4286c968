source flow/lib/setup.tcl

if {[info exists macro_lefs]} {
    read_kit slow $macro_lefs $macro_libs
} else {
    read_kit slow
}
open_stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# LEVEL ITEMS
# A level may keep a check.tcl of its own. It sets the targets that its
# setup.tcl lacks and checks what only that level has. Every item below
# whose target a level does not set is left out at that level.
if {[file exists $block_dir/check.tcl]} {
    source $block_dir/check.tcl
}
if {![info exists top_signal_layer]} {
    set top_signal_layer [lindex [split $signal_layers -] end]
}
if {![info exists limits_file]} {
    set limits_file signoff/$design.limits.toml
}

# CELLS AND MACROS
# Keep-outs are the instance halos, or else block_halo (x and y in
# microns) around every macro and tile.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set macros {}
set cell_boxes {}
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {![$master isFiller]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[microns [$box xMin]] < $core_x0 - 0.01 || [microns [$box xMax]] > $core_x1 + 0.01 ||
        [microns [$box yMin]] < $core_y0 - 0.01 || [microns [$box yMax]] > $core_y1 + 0.01} {
        incr outside
    }
}

set cell_area [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]

set keep_outs {}
foreach macro $macros {
    set box [$macro getBBox]
    set halo [$macro getHalo]
    if {$halo ne "NULL"} {
        set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    } elseif {[info exists block_halo]} {
        lassign $block_halo halo_x halo_y
        set margins [list [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]]
    } else {
        set margins {0 0 0 0}
    }
    lassign $margins left bottom right top
    lappend keep_outs [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                            [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}

# Area of the union of boxes {x0 y0 x1 y1}, clipped to clip.
proc union_area {boxes clip} {
    lassign $clip clip_x0 clip_y0 clip_x1 clip_y1
    set clipped {}
    set xs [list $clip_x0 $clip_x1]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $clip_x0)}]
        set y0 [expr {max($y0, $clip_y0)}]
        set x1 [expr {min($x1, $clip_x1)}]
        set y1 [expr {min($y1, $clip_y1)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
    }
    set xs [lsort -real -unique $xs]
    set area 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach box $clipped {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0.0
        set reach -1e18
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            if {$y1 <= $reach} continue
            set covered [expr {$covered + $y1 - max($y0, $reach)}]
            set reach $y1
        }
        set area [expr {$area + ($right - $left) * $covered}]
    }
    return $area
}

# OUTLINE
# Only the tile sets its outline directly. A level that derives its
# outline from its parts checks it in its own check.tcl.
if {[info exists tile_width] && [info exists tile_height]} {
    set width  [expr {$die_x1 - $die_x0}]
    set height [expr {$die_y1 - $die_y0}]
    verdict outline [expr {abs($width - $tile_width) < 1.0 && abs($height - $tile_height) < 4.0}] \
        [format "die %.2f x %.2f um, set %.2f x %.2f" $width $height $tile_width $tile_height]
}

# UTILIZATION
# Standard cells over the core less the macros, the tiles and their
# keep-outs. A level whose target is the routed figure (utilization_routed)
# gets it held by the targets check on the routed layout; here the placed
# figure, which still holds the repair buffers that the tree step replaces,
# is only reported.
set core_dbu [list [dbu $core_x0] [dbu $core_y0] [dbu $core_x1] [dbu $core_y1]]
set free_area [expr {[core_area] - [union_area $keep_outs $core_dbu] / pow([$block getDbUnitsPerMicron], 2)}]
set utilization [expr {100 * $cell_area / $free_area}]
if {[llength $macros] == 0} {
    set utilization_text [format "%.1f%% of the core" $utilization]
} else {
    set utilization_text [format "%.1f%% of the core less %d macros and tiles with their keep-outs (%.0f um2 of cells on %.0f um2)" \
        $utilization [llength $macros] $cell_area $free_area]
}
if {[info exists utilization_routed]} {
    puts "NOTE utilization: placed $utilization_text; the routed target of $utilization_routed% is held on the routed layout"
} else {
    verdict utilization [expr {$utilization <= $utilization_max}] "$utilization_text, at most [format %.1f $utilization_max]%"
}

# KEEP-OUTS
verdict cells_in_core [expr {$outside == 0}] "$outside cells outside the core"

if {[llength $macros]} {
    set tech [ord::get_db_tech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set off_die {}
    set off_grid {}
    set overlaps {}
    foreach macro $macros {
        set box [$macro getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[microns $x0] < $die_x0 - 0.001 || [microns $y0] < $die_y0 - 0.001 ||
            [microns $x1] > $die_x1 + 0.001 || [microns $y1] > $die_y1 + 0.001} {
            lappend off_die [$macro getName]
        }
        if {$x0 % $grid || $y0 % $grid || $x1 % $grid || $y1 % $grid} {
            lappend off_grid [$macro getName]
        }
        foreach other [lrange $macros [lsearch -exact $macros $macro]+1 end] {
            set other_box [$other getBBox]
            if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
                lappend overlaps "[$macro getName] [$other getName]"
            }
        }
    }
    verdict macro_placement [expr {[llength $off_die] + [llength $off_grid] + [llength $overlaps] == 0}] \
        [format "%d macros and tiles, %d outside the die, %d off the %.3f um grid, %d overlapping pairs %s" \
            [llength $macros] [llength $off_die] [llength $off_grid] [microns $grid] [llength $overlaps] \
            [lrange [concat $off_die $off_grid $overlaps] 0 3]]
}

set intruders 0
foreach cell $cell_boxes {
    lassign $cell cell_x0 cell_y0 cell_x1 cell_y1
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {$cell_x1 > $x0 && $cell_x0 < $x1 && $cell_y1 > $y0 && $cell_y0 < $y1} {
            incr intruders
        }
    }
}
verdict macro_keep_outs [expr {$intruders == 0}] "[llength $macros] macros, $intruders cells in their keep-outs"

# MACRO ORIENTATION
if {[info exists macro_orientations]} {
    set wrong {}
    foreach macro $macros {
        if {[$macro getOrient] ni $macro_orientations} {
            lappend wrong "[$macro getName] [$macro getOrient]"
        }
    }
    verdict macro_orientation [expr {[llength $wrong] == 0}] \
        "[llength $macros] macros, [llength $wrong] not in {$macro_orientations} [lrange $wrong 0 4]"
}

# PIN SIDES
proc pin_edge {bterm} {
    lassign [die_box] x0 y0 x1 y1
    set box [$bterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set gaps [list [expr {$y - $y0}] bottom [expr {$y1 - $y}] top [expr {$x - $x0}] left [expr {$x1 - $x}] right]
    set nearest [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
    list $nearest $x $y
}

set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced $name
        continue
    }
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} break
    }
    lassign [pin_edge $bterm] edge x y
    if {$edge ni $side} {
        lappend misplaced "$name on $edge, not $side"
    }
}
verdict pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced"
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] on the wrong edge [lrange $misplaced 0 4]"

# The tile takes its clock at the middle of its north edge.
if {[info exists clock_port]} {
    lassign [pin_edge [$block findBTerm $clock_port]] edge x y
    set offset [expr {$x - ($die_x0 + $die_x1) / 2}]
    verdict clock_pin [expr {$edge eq "top" && abs($offset) < 5.0}] \
        [format "%s on the %s edge, %.2f um from its middle" $clock_port $edge $offset]
}

# Edge outputs run west to east in channel order: bit 4c+e of edge_valid
# and its ten fine bits lie west of every bit of channel c+1.
set edge_valid [bus_bits edge_valid]
set edge_fine [bus_bits edge_fine]
set channels [expr {[llength $edge_valid] / 4}]
set order_faults 0
set previous_east -1e9
for {set channel 0} {$channel < $channels} {incr channel} {
    set xs {}
    for {set type 0} {$type < 4} {incr type} {
        set edge [expr {4 * $channel + $type}]
        foreach name [concat [lindex $edge_valid $edge] [lrange $edge_fine [expr {10 * $edge}] [expr {10 * $edge + 9}]]] {
            lappend xs [lindex [pin_edge [$block findBTerm $name]] 1]
        }
    }
    if {[tcl::mathfunc::min {*}$xs] < $previous_east} {
        incr order_faults
    }
    set previous_east [tcl::mathfunc::max {*}$xs]
}
verdict edge_output_order [expr {$order_faults == 0 && $channels > 0}] \
    "$channels channels, $order_faults out of order"

# ROUTING LAYERS
# The signal layers of the flow, the block's pins and the limits file agree.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set limit_layer ""
if {[file exists $limits_file]} {
    set channel [open $limits_file]
    set text [read $channel]
    close $channel
    regexp {top_layer\s*=\s*"([^"]+)"} $text -> limit_layer
}
verdict limits_top_layer [expr {$limit_layer eq $top_signal_layer}] \
    "flow $top_signal_layer, limits '$limit_layer'"

set max_level [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getRoutingLevel]
verdict flow_top_layer [expr {$max_level > 0 && $max_level <= $top_level}] \
    "routing up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict signal_pin_layers [expr {[llength $high_pins] == 0}] \
    "[llength $high_pins] signal pins above $top_signal_layer"

set supply_pin_layers {}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
if {[info exists grid_pin_layer]} {
    verdict supply_pins [expr {[dict keys $supply_pin_layers] eq [list $grid_pin_layer]}] \
        "supply pins on [dict keys $supply_pin_layers]"
}

# POWER GRID
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict grid_$net $ok [expr {$ok ? "connected" : $message}]
}

# SCAN CHAINS
proc net_reaches_port {net port} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && ([regexp $::kit_buffer_pattern $master] || [regexp $::kit_inverter_pattern $master])} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return 0
}

set scan_masters [dict values $scan_pairs]
set plain 0
set all_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_pairs $master]} {
        incr plain
    }
    if {$master in $scan_masters} {
        dict set all_flops [$inst getName] 0
    }
}
verdict scan_swap [expr {$plain == 0}] "$plain flops without scan, [dict size $all_flops] scan flops"

# A chain that passes through a tile counts the tile chain's flops, whose
# lengths the level takes from the tile's chain report (tile_chain_lengths).
set lengths {}
set ends_on_sync {}
set chain_flops {}
set crossings {}
set unmeasured {}
foreach in_port $scan_in_ports out_port $scan_out_ports {
    set path [trace_scan_path $in_port $scan_data_pin $scan_out_pin]
    set flops {}
    set length 0
    set last_net [[$block findBTerm $in_port] getNet]
    foreach element $path {
        lassign $element inst index
        if {$index ne ""} {
            dict lappend crossings [list $inst $index] $in_port
            if {[info exists tile_chain_lengths] && [dict exists $tile_chain_lengths $index]} {
                incr length [dict get $tile_chain_lengths $index]
            } else {
                lappend unmeasured "[$inst getName]/scan_out\[$index\]"
            }
            set last_net [[$inst findITerm "scan_out\[$index\]"] getNet]
        } else {
            lappend flops $inst
            incr length
            dict incr all_flops [$inst getName]
            set last_net [[$inst findITerm $scan_out_pin] getNet]
        }
    }
    dict set chain_flops $in_port $flops
    lappend lengths $length
    if {[llength $path] == 0} continue

    lassign [lindex $path end] inst index
    if {$index eq ""} {
        set last "flop [$inst getName]"
        if {[regexp -- $sync_first_stage [$inst getName]]} {
            lappend ends_on_sync [$inst getName]
        }
    } else {
        set last "tile pin [$inst getName]/scan_out\[$index\]"
    }
    verdict scan_out_$in_port [net_reaches_port $last_net $out_port] "$last ends the chain at $out_port"
}
set missing 0
set repeated 0
dict for {name count} $all_flops {
    if {$count == 0} { incr missing }
    if {$count > 1} { incr repeated }
}
verdict scan_chain_count [expr {[llength $lengths] == $scan_chain_count && 0 ni $lengths}] "lengths $lengths"
if {[info exists scan_chain_max]} {
    verdict scan_chain_length [expr {[tcl::mathfunc::max {*}$lengths] <= $scan_chain_max}] \
        "longest [tcl::mathfunc::max {*}$lengths], at most $scan_chain_max"
}
verdict scan_coverage [expr {$missing == 0 && $repeated == 0}] "$missing flops in no chain, $repeated in two"
verdict scan_chain_ends [expr {[llength $ends_on_sync] == 0}] \
    "[llength $ends_on_sync] chains end on a synchronizer's first stage $ends_on_sync"

# Every chain of each tile is taken up by exactly one chain of the top.
if {[info exists tile_chain_lengths]} {
    set faults $unmeasured
    set crossed 0
    set tile_count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm "scan_in\[0\]"] eq "NULL"} continue
        incr tile_count
        dict for {index length} $tile_chain_lengths {
            set key [list $inst $index]
            set ports [expr {[dict exists $crossings $key] ? [dict get $crossings $key] : {}}]
            if {[llength $ports] == 1} {
                incr crossed
            } else {
                lappend faults "[$inst getName] chain $index in [llength $ports] chains"
            }
        }
    }
    set passes {}
    foreach port [concat {*}[dict values $crossings]] {
        dict incr passes $port
    }
    dict for {port count} $passes {
        if {$count > 1} {
            lappend faults "$port through $count tile chains"
        }
    }
    verdict scan_tile_chains [expr {[llength $faults] == 0 && $crossed > 0}] \
        "$crossed of [expr {$tile_count * [dict size $tile_chain_lengths]}] tile chains in a chain of the top, tile chains of [lsort -unique [dict values $tile_chain_lengths]] flops, [llength $faults] faults [lrange $faults 0 3]"
}

# A level with two clocks names each clock's own chains in scan_chains.
# A chain through a tile is on the clock that launches the tile's scan
# output. Every flop of a chain must be clocked by the chain's clock.
if {[info exists scan_chains]} {
    read_constraints
    set chain_clock {}
    dict for {clock chains} $scan_chains {
        foreach chain $chains {
            dict set chain_clock "scan_in\[$chain\]" $clock
        }
    }
    set strangers {}
    dict for {key ports} $crossings {
        lassign $key tile index
        set clock [block_scan_clock $tile $index]
        foreach port $ports {
            if {[dict exists $chain_clock $port] && [dict get $chain_clock $port] ne $clock} {
                lappend strangers "[$tile getName] on $port"
            }
            dict set chain_clock $port $clock
        }
    }

    set clocked {}
    set by_clock {}
    foreach in_port $scan_in_ports length $lengths {
        if {![dict exists $chain_clock $in_port]} {
            lappend strangers "$in_port on no clock"
            continue
        }
        set clock [dict get $chain_clock $in_port]
        if {![dict exists $clocked $clock]} {
            dict set clocked $clock {}
            foreach cell [all_registers -clock [get_clocks $clock] -cells] {
                dict set clocked $clock [[sta::sta_to_db_inst $cell] getName] 1
            }
        }
        foreach flop [dict get $chain_flops $in_port] {
            if {![dict exists [dict get $clocked $clock] [$flop getName]]} {
                lappend strangers "[$flop getName] on $in_port"
            }
        }
        dict lappend by_clock $clock $length
    }
    set summary [lmap {clock clock_lengths} $by_clock { string cat "$clock [llength $clock_lengths] chains of [lsort -integer -unique $clock_lengths]" }]
    verdict scan_chain_clocks [expr {[llength $strangers] == 0}] \
        "[join $summary {, }] flops, [llength $strangers] flops of another clock [lrange $strangers 0 2]"

    # The specification's target for a level with two clocks: every chain
    # of a clock holds the even share of that clock's flops, within
    # scan_chain_spread flops either way.
    set uneven {}
    set shares {}
    dict for {clock clock_lengths} $by_clock {
        set total [tcl::mathop::+ {*}$clock_lengths]
        set share [expr {double($total) / [llength $clock_lengths]}]
        set shortest [tcl::mathfunc::min {*}$clock_lengths]
        set longest [tcl::mathfunc::max {*}$clock_lengths]
        lappend shares [format "%s %d chains of %d to %d, share %.1f of %d" $clock [llength $clock_lengths] \
            $shortest $longest $share $total]
        if {$longest - $share > $scan_chain_spread || $share - $shortest > $scan_chain_spread} {
            lappend uneven $clock
        }
    }
    verdict scan_chain_length [expr {[llength $uneven] == 0}] \
        "[join $shares {, }], each within $scan_chain_spread flops of its share"
}

# Every scan enable pin hangs on the scan_en port through buffers and
# inverter pairs, and no net of that tree drives more than eight pins.
set queue [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
set reached 0
set inverted 0
set widest 0
while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq $scan_enable_pin && $master in $scan_masters} {
            incr reached
            incr inverted $parity
        } elseif {[regexp $kit_buffer_pattern $master] || [regexp $kit_inverter_pattern $master]} {
            set next [expr {$parity ^ [regexp $kit_inverter_pattern $master]}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend queue [list [$out getNet] $next] }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
verdict scan_enable_tree [expr {$reached == [dict size $all_flops] && $inverted == 0 && $widest <= 8}] \
    "$reached of [dict size $all_flops] scan enables reached, $inverted inverted, widest net drives $widest pins"

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
