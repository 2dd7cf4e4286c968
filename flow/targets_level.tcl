source flow/lib/kit.tcl
source flow/lib/procs.tcl

set design      $::env(LEVEL_DESIGN)
set targets_dir $::env(TARGETS_DIR)
file mkdir $targets_dir

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $::env(LEVEL_LEFS) {
    read_lef $lef
}
if {![file exists $::env(LEVEL_DEF)]} {
    error "missing layout $::env(LEVEL_DEF)"
}
read_def $::env(LEVEL_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    error "$::env(LEVEL_DEF) holds [$block getName], not $design"
}

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

# CELLS
# Standard cells without fill. Hold cells are found by the names that hold
# repair gives them (holdN) and that the top's delay cells on the macros'
# write nets take (hold_compact_N).
set hold_pattern {^hold(\d+|_compact_\d+)$}
set square [expr {pow([$block getDbUnitsPerMicron], 2)}]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocks $inst
        continue
    }
    if {[$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $square}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}

# UTILIZATION
# Standard-cell area over the core less the macros, the tiles and their
# halos. A block without a halo of its own takes LEVEL_HALO (x and y).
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
        set spans [lsort -real -index 0 [lmap box $clipped {
            lassign $box x0 y0 x1 y1
            if {$x0 > $left || $x1 < $right} continue
            list $y0 $y1
        }]]
        set covered 0.0
        set reach -1e18
        foreach span $spans {
            lassign $span y0 y1
            if {$y1 <= $reach} continue
            set covered [expr {$covered + $y1 - max($y0, $reach)}]
            set reach $y1
        }
        set area [expr {$area + ($right - $left) * $covered}]
    }
    return $area
}

lassign $::env(LEVEL_HALO) halo_x halo_y
set keep_outs {}
foreach inst $blocks {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    } else {
        set margins [list [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]]
    }
    lassign $margins left bottom right top
    lappend keep_outs [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                            [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
set core [$block getCoreArea]
set free_area [expr {[core_area] - [union_area $keep_outs [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] / $square}]
set utilization [expr {100 * $cell_area / $free_area}]
# The specification sizes each outline so that the routed cells fill its
# target share of the core, within a point either way.
set utilization_target $::env(LEVEL_UTILIZATION)
verdict utilization_$design [expr {$cell_area > 0 && abs($utilization - $utilization_target) <= 1.0}] \
    [format "%.1f%% (%.0f um2 of cells on %.0f um2 of core less %d blocks and halos), %.0f%% within a point" \
        $utilization $cell_area $free_area [llength $blocks] $utilization_target]

# HOLD BUFFERS
set hold_pct [expr {$cell_area > 0 ? 100 * $hold_area / $cell_area : 100}]
verdict hold_share_$design [expr {$cell_area > 0 && $hold_pct < 2.0}] \
    [format "%d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells, under 2%%" \
        $hold_cells $hold_area $hold_pct $cell_area]

set summary [open $targets_dir/level_$design.txt w]
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "hold_area_um2 [format %.1f $hold_area]"
puts $summary "utilization_pct [format %.2f $utilization]"
close $summary

# BLOCK
# The top counts the four tiles' cells, from the tile's own figures.
set tile_summary $targets_dir/level_tg_tile.txt
set tiles [lsort -real -index 0 [lmap inst $blocks {
    if {[[$inst getMaster] getName] ne "tg_tile"} continue
    list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]] [$inst getName]
}]]
if {[llength $tiles]} {
    if {![file exists $tile_summary]} {
        verdict hold_share_block 0 "no figures of the tile in $tile_summary"
    } else {
        set channel [open $tile_summary]
        set tile_figures [dict create {*}[read $channel]]
        close $channel
        set count [llength $tiles]
        set block_cells [expr {$cell_area + $count * [dict get $tile_figures cell_area_um2]}]
        set block_hold [expr {$hold_area + $count * [dict get $tile_figures hold_area_um2]}]
        set block_pct [expr {100 * $block_hold / $block_cells}]
        verdict hold_share_block [expr {$block_pct < 2.0}] \
            [format "%.0f um2 of %.0f um2 with %d tiles, %.2f%%, under 2%%" $block_hold $block_cells $count $block_pct]
    }
}

# CHANNELS BETWEEN TILES
if {[info exists ::env(LEVEL_CHANNEL_MAX)] && $::env(LEVEL_CHANNEL_MAX) ne ""} {
    set channel_max $::env(LEVEL_CHANNEL_MAX)
    set gaps {}
    foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
        lappend gaps [format %.2f [expr {[lindex $east 0] - [lindex $west 1]}]]
    }
    set ok [expr {[llength $tiles] == 4 && [tcl::mathfunc::min {*}$gaps 0.0] >= 0 && [tcl::mathfunc::max {*}$gaps 0.0] <= $channel_max}]
    if {[llength $gaps]} {
        set ok [expr {$ok && [tcl::mathfunc::min {*}$gaps] > 0}]
    }
    verdict tile_channels $ok \
        "[llength $tiles] tiles [lmap tile $tiles { lindex $tile 2 }], channels $gaps um, at most $channel_max"
}

puts "level targets $design: $failures failed"
exit [expr {$failures > 0}]
