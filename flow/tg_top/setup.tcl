# NETLIST AND CONSTRAINTS
set netlist         $build_dir/synth/tg_top.v
set flow_sdc        constraints/tg_top.func.sdc
set flow_free_ports {scan_en test_mode} ;# shift paths through the reset bypass are repaired too

# MACRO VIEWS
# The tiles come as the abstract and, once written, the slow timing view of
# the placed tile. Without that view the tiles are black boxes to timing.
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set offset_macro  RM_IHPSG13_1P_256x64_c2_bm_bist
set period_macro  RM_IHPSG13_1P_256x32_c2_bm_bist
set tile_macro    tg_tile
set offset_slot_pattern {(\d+)\D+(\d+)}   ;# group, then macro, in an offset macro's name
set macro_lefs    [list $sram_dir/lef/$offset_macro.lef $sram_dir/lef/$period_macro.lef $::env(TILE_LEF)]
set macro_libs    [list $sram_dir/lib/${offset_macro}_slow_1p08V_125C.lib $sram_dir/lib/${period_macro}_slow_1p08V_125C.lib]
if {[info exists ::env(TILE_SLOW_LIB)] && [file exists $::env(TILE_SLOW_LIB)]} {
    lappend macro_libs $::env(TILE_SLOW_LIB)
}

# The back end loads the slow and fast corners together, each with its own
# views of the macros.
set tile_view_dir [file dirname $::env(TILE_SLOW_LIB)]
set macro_corner_libs {}
foreach {corner sram_corner} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} {
    dict set macro_corner_libs $corner [list $sram_dir/lib/${offset_macro}_$sram_corner.lib \
        $sram_dir/lib/${period_macro}_$sram_corner.lib $tile_view_dir/${tile_macro}_$corner.lib]
}

proc read_corners {corners} {
    read_kit $corners $::macro_lefs
    foreach corner $corners {
        foreach lib [dict get $::macro_corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# OUTLINE
# The die is as wide as the macro row and as tall as the tiles, the strip
# for the top's own logic and the macro row.
set strip_height    235.56        ;# between the tiles and the offset macros
set end_gap         40.0          ;# west and east of the macro row
set offset_channel  60.0          ;# between the macros of a facing pair
set period_channel  70.0          ;# east of the stacked period macros
set macro_back_gap  2.0           ;# at least, between macros that stand back to back
set pin_track_pitch 0.48          ;# of the Metal2 tracks
set pin_clearance   0.36          ;# from a table macro's pin edge to the nearest Metal2 track
set macro_halo      4.8           ;# rows stop this far from a macro's side
set tile_lift       30.0          ;# south edge to the tiles
set tile_gap        20.0

# LAYERS
set signal_layers   Metal2-Metal5

# SCAN
# Chains 24 to 28 take the lclk flops and 29 to 31 the tclk flops. Each
# chain's input is on the west edge and its output on the east edge, as in
# the tiles.
set scan_pairs {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_pin SCE
set scan_data_pin   SCD
set scan_out_pin    Q
set scan_enable_port scan_en
set scan_chains {lclk {24 25 26 27 28} tclk {29 30 31}}
set scan_chain_spread 5           ;# flops from the even share of a chain's clock
# First stages of synchronizers, which must not end a chain.
set sync_first_stage {first_stage}

# PLACEMENT
set place_density   0.68          ;# the strip holds what the channels leave
set channel_density 50            ;# percent of a channel's rows at global placement
set tie_group       8             ;# table macro pins on one tie cell, the kit's fanout limit

# CLOCK TREE AND TIMING REPAIR
set clock_cluster_size 8          ;# the kit's fanout limit holds on clock nets too
set hold_margin        0.05       ;# the step from estimated to extracted wires

# SPARE CELLS
# Every logic cell has a cluster of spare cells within this many microns.
set spare_radius       150.0

set sram_hold_margin   0.1        ;# the SRAMs' hold rises steeply with slew
set route_hold_margin  0.0        ;# on global routes, where repair pads ends near any margin
set route_slack_floor  -0.05
# Setup slack that the repair on the global routes aims for, since the
# incremental route that follows gave back up to 0.27 ns of it.
set route_setup_margin 0.2
set top_signal_layer   Metal5

# REPORTS
# Cell area of the top's own cells, without tiles, macros and fill, or of
# those whose names match a pattern.
proc own_cell_area {{pattern {}}} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        if {$pattern ne "" && ![regexp $pattern [$inst getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

# Hold cells are those of repair (holdN) and the delay cells on the table
# macros' write nets (hold_compact_N).
set hold_cell_pattern {^hold(\d|_compact_)}

# Figures of the top's own cells, added to a stage's summary: their area
# over the rows that the tiles, macros and halos leave, and the share of
# hold cells.
proc report_top_stage {stage} {
    set block [ord::get_db_block]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
    set row_area [expr {$row_area / pow([$block getDbUnitsPerMicron], 2)}]
    set own [own_cell_area]
    set hold [own_cell_area $::hold_cell_pattern]
    set summary [open $::report_dir/${stage}_summary.txt a]
    puts $summary "own_cell_area_um2 [format %.0f $own]"
    puts $summary "row_utilization_pct [format %.1f [expr {100 * $own / $row_area}]]"
    puts $summary "hold_cell_area_um2 [format %.0f $hold]"
    puts $summary "hold_cell_pct [format %.2f [expr {100 * $hold / $own}]]"
    close $summary
    puts [format "own cells %.0f um2, %.1f%% of the rows; hold cells %.0f um2, %.2f%%" \
        $own [expr {100 * $own / $row_area}] $hold [expr {100 * $hold / $own}]]
}

# Centre of a database box, {x y} in microns.
proc box_centre {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK MEASURES
# The tree's taps drive nets named clock_tap_*_net. Arrivals are of tclk,
# midway between early and late, in ns.
proc clock_arrival {pin corner {which mean}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\(tclk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no tclk arrival at $pin"
    }
    if {$which eq "early"} {
        return $early
    }
    expr {($early + $late) / 2}
}

# With ideal clocks a tile's clock pin is timed ahead of its registers by
# the tree inside it, as its timing view gives it. Only the early arrival is
# read: before the tree is built the port's driving cell sees every clock
# pin of the block, and once that load passed about 9 pF the late arrival
# at the tile's pin became the driving cell's own delay (22.6 ns at 9.9 pF,
# 3,504 pins) instead of the view's latency.
proc tile_insertion_delay {corner} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::tile_macro} {
            return [expr {-[clock_arrival [$inst getName]/tclk $corner early]}]
        }
    }
    error "no tile"
}

# Register and macro clock pins behind a net, through the tree's cells.
proc tree_sinks {net} {
    set pins {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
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

proc clock_taps {} {
    set taps {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^clock_tap_(.*)_net$} [$net getName] -> tap]} {
            dict set taps $tap $net
        }
    }
    return $taps
}

# Mean, earliest and latest arrival of a tap's sinks, a tile's own tree
# added to its pin.
proc tap_arrival {tap pins corner tile_delay} {
    set times [lmap pin $pins { clock_arrival $pin $corner }]
    if {[string match tile_* $tap]} {
        set times [lmap time $times { expr {$time + $tile_delay} }]
    }
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# A table of every tap at each corner, and the insertion delay and skew
# over all sinks, with and without the macros' early clock pins.
proc report_clock_taps {file tile_delays} {
    set channel [open $file w]
    puts $channel [format "%-16s %6s  %-28s %-28s" tap sinks "slow mean (early, late)" "fast mean (early, late)"]
    set spans {}
    dict for {tap net} [clock_taps] {
        set pins [tree_sinks $net]
        set line [format "%-16s %6d " $tap [llength $pins]]
        foreach corner {slow fast} {
            lassign [tap_arrival $tap $pins $corner [dict get $tile_delays $corner]] mean early late
            append line [format " %.3f (%.3f, %.3f)      " $mean $early $late]
            dict lappend spans $corner,all $early $late
            if {![string match macros_* $tap]} {
                dict lappend spans $corner,registers $early $late
            }
        }
        puts $channel $line
    }
    puts $channel ""
    foreach corner {slow fast} {
        foreach kind {all registers} {
            set times [dict get $spans $corner,$kind]
            set early [tcl::mathfunc::min {*}$times]
            set late [tcl::mathfunc::max {*}$times]
            set line [format "%s, %-9s insertion %.3f ns, skew %.3f ns" $corner $kind $late [expr {$late - $early}]]
            puts $channel $line
            puts $line
        }
    }
    close $channel
}

# HOLD AT THE TABLE MACROS
# The macros' data, mask, address and enable pins hold about 1 ns at the
# slow corner. A delay cell goes on each register output whose macro pins
# miss the margin, before the word is spread over the pins, so that one cell
# serves up to 16 pins. Returns the number of cells added.
proc register_roots {net depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth > 8} {
        return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        return [list [$net getName]]
    }
    set roots {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend roots {*}[register_roots [$iterm getNet] [expr {$depth + 1}]]
        }
    }
    return $roots
}

proc delay_macro_inputs {margin} {
    set block [ord::get_db_block]
    set worst {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq $::tile_macro} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^A_(DIN|BM|ADDR|WEN|REN|MEN)} $pin]} continue
            set slack [get_property [get_pins [$inst getName]/$pin] slack_min]
            foreach root [register_roots [$iterm getNet] 0] {
                if {![dict exists $worst $root] || $slack < [dict get $worst $root]} {
                    dict set worst $root $slack
                }
            }
        }
    }
    set first [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] {^hold_compact_}]]
    set count 0
    dict for {root slack} $worst {
        if {$slack >= $margin} continue
        set index [expr {$first + $count}]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $root \
            -buffer_name hold_compact_$index -net_name hold_compact_net_$index
        incr count
    }
    return $count
}
