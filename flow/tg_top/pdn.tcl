# SUPPLY NETS
# The table macros' array and periphery supplies both run from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails feed the cells through via stacks up to TopMetal1. Metal5
# and TopMetal1 stop at the tiles, whose own grid ends on TopMetal1, so
# only TopMetal2 crosses them. TopMetal2 carries the block's supply pins,
# and its straps run out to the west and east edges, where a chip grid meets
# them.
# The Metal5 straps tie the TopMetal1 straps together across the strip.
# Each lies midway between two rails, because over a rail it would stop
# that rail's via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 36.8 -pitch 75.6 -offset 16.51

# TopMetal1 runs in pairs of the two nets, 6 um apart. A pair stands in the
# middle of each gap between two tiles, the only way from the TopMetal2
# straps over the tiles up to the rest of the grid, so the pitch divides the
# tile pitch. At under 48 um it also puts a strap of each net in every 50 um
# channel between the table macros.
set pairs_per_tile [expr {int(ceil(($tile_width + $tile_gap) / 46.0))}]
set pair_pitch [expr {round(100 * ($tile_width + $tile_gap) / $pairs_per_tile) / 100.0}]
set gap_middle [expr {[microns [[[lindex $tiles 0] getBBox] xMax]] + $tile_gap / 2}]
set pair_offset [expr {fmod($gap_middle - 4.1 - $core_left, $pair_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 3.8 -pitch $pair_pitch -offset $pair_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# TABLE MACROS
# Turned by 90 degrees, the macros' Metal4 supply bars run east to west,
# under the TopMetal1 straps, which reach them through via stacks.
define_pdn_grid -name tables -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_connect -grid tables -layers {Metal4 TopMetal1}

# TILES
define_pdn_grid -name tiles -macro -cells tg_tile
add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}

pdngen

# STRAP ENDS
# The grid adds one more TopMetal2 strap at the bottom of the core, and that
# one stops at the core's edges. It is carried out to the die's edges like
# the others, pin included, so that every supply pin reaches the boundary.
set die [$block getDieArea]
set strap_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS} {
    set short_straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] == $strap_layer && [$box getDX] > [$box getDY]
                && ([$box xMin] > [$die xMin] || [$box xMax] < [$die xMax])} {
                lappend short_straps [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set bpin [lindex [[$block findBTerm $net_name] getBPins] 0]
    foreach strap $short_straps {
        lassign $strap swire x_min y_min x_max y_max
        foreach {from to} [list [$die xMin] $x_min $x_max [$die xMax]] {
            if {$from < $to} {
                odb::dbSBox_create $swire $strap_layer $from $y_min $to $y_max STRIPE
                odb::dbBox_create $bpin $strap_layer $from $y_min $to $y_max
            }
        }
    }
    puts "$net_name: [llength $short_straps] TopMetal2 straps carried out to the edges"
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}
