source flow/lib/setup.tcl

read_kit slow $macro_lefs $macro_libs
open_netlist $netlist
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# METAL REVISION BITS
# The buffer and the two tie cells of each metal revision bit, and the tie
# nets, stay as synthesis wrote them, so that no repair removes the buffer
# or folds the bit, and a change of metal alone can rewire it.
set revision_cells 0
foreach inst [$block getInsts] {
    if {![string match u_revision.* [$inst getName]]} continue
    $inst setDoNotTouch 1
    if {[regexp $kit_tie_pattern [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    incr revision_cells
}
if {$revision_cells != 24} {
    error "expected 24 cells of the metal revision bits, found $revision_cells"
}

# MACROS BY MASTER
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
if {[llength $offset_macros] != 16 || [llength $period_macros] != 2 || [llength $tiles] != 4} {
    error "expected 16 offset macros, 2 period macros and 4 tiles, found\
        [llength $offset_macros], [llength $period_macros] and [llength $tiles]"
}

# Row slot of an offset macro, 4g+m for macro m of group g, from the two
# numbers in its instance name, so that macro m stands above channels 2m
# and 2m+1 of tile g.
proc table_slot {inst} {
    if {![regexp $::offset_slot_pattern [$inst getName] -> group macro]} {
        error "no group and macro number in [$inst getName]"
    }
    return [expr {4 * $group + $macro}]
}
proc by_slot {a b} {
    expr {[table_slot $a] - [table_slot $b]}
}
proc by_name {a b} {
    string compare [$a getName] [$b getName]
}
set offset_macros [lsort -command by_slot $offset_macros]
set period_macros [lsort -command by_name $period_macros]
set tiles [lsort -command by_name $tiles]

# The macros stand turned by 90 degrees, so their width in the row is the
# master's height.
set offset_width [microns [$offset_master getHeight]]
set offset_height [microns [$offset_master getWidth]]
set period_width [microns [$period_master getHeight]]
set period_height [microns [$period_master getWidth]]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# DIE AND CORE
# The end gaps carry only wires, so the core stops at their inner edge. The
# macro row has seven back-to-back joints, three in each half and one at the
# period stack.
foreach lib [$db getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set macro_row [expr {2 * $end_gap + 16 * $offset_width + 8 * $offset_channel + $period_width + $period_channel +
                     7 * $macro_back_gap}]
set die_width [expr {ceil($macro_row / $site_width) * $site_width}]
set core_left [expr {$end_gap - $macro_halo}]
set core_bottom [expr {2 * $row_height}]
set core_right [expr {$die_width - $core_left}]
set macro_row_top [expr {$tile_lift + $tile_height + $strip_height + $offset_height}]
set core_top [expr {$core_bottom + ceil(($macro_row_top - $core_bottom) / $row_height) * $row_height}]
set die_height [expr {$core_top + $core_bottom}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
make_kit_tracks
set_routing_layers -signal $signal_layers
lassign [core_box] core_left core_bottom core_right core_top

# TILES
# Four tiles in a row above the south edge, the row centred on the die. The
# outer tiles reach a few microns past the core's edge, which place_macro
# refuses, so the tiles are placed in the database directly.
set tile_row [expr {4 * $tile_width + 3 * $tile_gap}]
set x [expr {round(($die_width - $tile_row) / 2 / $site_width) * $site_width}]
foreach tile $tiles {
    $tile setOrient R0
    $tile setLocation [dbu $x] [dbu $tile_lift]
    $tile setPlacementStatus FIRM
    set x [expr {$x + $tile_width + $tile_gap}]
}
set tile_top [expr {$tile_lift + $tile_height}]

# TABLE MACROS
# One row under the north edge, west to east: the end gap, the offset macros
# of tiles 0 and 1, the period slot, the offset macros of tiles 2 and 3 and
# the other end gap. Each pair of offset macros faces one channel, so the
# first of a pair turns its pins east (R90) and the second west (MXR90, the
# first's mirror image), and neighbouring pairs stand back to back. Mirrored
# rather than turned by 180 degrees, the second macro has each pin level
# with the same pin of the first, so a net that serves both crosses the
# channel straight. The two period macros are stacked
# in one slot with their pins east, facing the centre channel, and their
# back to slot 7.
#
# The bit-cell array's NWell runs out to a macro's back edge, so macros
# that stand back to back face each other's NWell across the gap between
# them. Sign-off holds that gap to rule NW.b1 (1.8 um of PWell between NWells
# of different nets), so every back-to-back joint is at least macro_back_gap
# wide. The gap also keeps the stack's Metal4 supply bars, which do not line
# up with those of slot 7, clear of that macro's bars.
#
# A macro's pins are Metal2 squares on its pin edge, about 0.5 um apart. A
# wire on a Metal2 track closer to that edge than the spacing rule allows
# blocks the way into them, and the router then leaves violations there.
# Each macro is therefore moved by less than half a track, never onto its
# west neighbour, so that the nearest track on the channel side stands
# pin_clearance from its pin edge.
proc pin_edge_on_track {x width pins_east west_limit} {
    global pin_track_pitch pin_clearance
    set track [expr {$pins_east ? $x + $width + $pin_clearance : $x - $pin_clearance}]
    set x [expr {$x + round($track / $pin_track_pitch) * $pin_track_pitch - $track}]
    if {$x < $west_limit - 0.001} {
        set x [expr {$x + $pin_track_pitch}]
    }
    expr {round($x * 200) / 200.0}
}

set macro_top $core_top
set macro_bottom [expr {$macro_top - $offset_height}]
set x $end_gap
set east_end 0.0
foreach macro $offset_macros {
    set slot [table_slot $macro]
    if {$slot == 8} {
        set stack_x [pin_edge_on_track $x $period_width 1 [expr {$east_end + $macro_back_gap}]]
        set y $macro_top
        foreach period $period_macros {
            set y [expr {$y - $period_height}]
            place_macro -macro_name [$period getName] -location [list $stack_x $y] -orientation R90 -exact
            $period setPlacementStatus FIRM
        }
        set period_channel_left [expr {$stack_x + $period_width}]
        set east_end $period_channel_left
        set x [expr {$x + $period_width + $period_channel}]
    }
    set pins_east [expr {$slot % 2 == 0}]
    set orientation [expr {$pins_east ? "R90" : "MXR90"}]
    set west_limit [expr {$pins_east ? $east_end + $macro_back_gap : $east_end}]
    set macro_x [pin_edge_on_track $x $offset_width $pins_east $west_limit]
    place_macro -macro_name [$macro getName] -location [list $macro_x $macro_bottom] -orientation $orientation -exact
    $macro setPlacementStatus FIRM
    set east_end [expr {$macro_x + $offset_width}]
    set x [expr {$x + $offset_width + ($pins_east ? $offset_channel : $macro_back_gap)}]
}

# ROWS AND BLOCKAGES
# Rows stop short of every macro, which leaves the router room to reach the
# table macros' side pins.
cut_rows -halo_width_x $macro_halo -halo_width_y $row_height

# No rows between the tiles, where a cell would only lengthen wires, and a
# blockage over the whole tile row for every later step.
foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
    set gap_left [[$left getBBox] xMax]
    set gap_right [[$right getBBox] xMin]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $gap_left && [$box xMax] <= $gap_right && [$box yMin] < [dbu [expr {$tile_top + $row_height}]]} {
            odb::dbRow_destroy $row
        }
    }
}
create_blockage -region [list [microns [[[lindex $tiles 0] getBBox] xMin]] $tile_lift \
    [microns [[[lindex $tiles end] getBBox] xMax]] $tile_top]

# PINS
source $block_dir/pins.tcl

# POWER GRID
source $block_dir/pdn.tcl

puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
report_design_area
save_stage 1_floorplan
