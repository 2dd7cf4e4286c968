set vertical_step 0.48
set horizontal_step 0.42

# Spreads ports evenly over one stretch of the north edge, in the order
# given, on tracks of the two vertical layers in turn.
proc north_pins {ports begin end} {
    global die_height vertical_step
    set pitch [expr {($end - $begin) / [llength $ports]}]
    if {$pitch < $vertical_step} {
        error "[llength $ports] pins do not fit between $begin and $end um on the north edge"
    }
    set index 0
    foreach port $ports {
        set x [expr {round(($begin + ($index + 0.5) * $pitch) / $vertical_step) * $vertical_step}]
        set layer [lindex {Metal2 Metal4} [expr {$index % 2}]]
        place_pin -pin_name $port -layer $layer -location [list $x $die_height] -force_to_die_boundary
        incr index
    }
}

# Centre {x y} and layer of the tile pin on the port's net, or nothing.
proc tile_pin {port} {
    global tile_master
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] != $tile_master} continue
        set box [$iterm getBBox]
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
        return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $layer]
    }
    return {}
}

proc link_ports {group} {
    set ports [list "link_valid\[$group\]" "link_ready\[$group\]"]
    foreach port [bus_bits link_data] {
        regexp {\[(\d+)\]} $port -> bit
        if {$bit / 40 == $group} {
            lappend ports $port
        }
    }
    return $ports
}

# NORTH EDGE
# The link, sync and status pins cross the macro row only where no macro
# stands: group 0 in the west end gap, group 3 in the east one, and groups 1
# and 2 with lclk, sync and status in the centre channel.
north_pins [link_ports 0] 4.0 [expr {$end_gap - 4.0}]
north_pins [link_ports 3] [expr {$die_width - $end_gap + 4.0}] [expr {$die_width - 4.0}]
set centre [concat [link_ports 1] lclk lclk_rst_n sync_start status_req [bus_bits status_addr] \
    status_ack [bus_bits status_data] [bus_bits status_busy] status_alert [link_ports 2]]
north_pins $centre [expr {$period_channel_left + 3.0}] [expr {$period_channel_left + $period_channel - 3.0}]

# SOUTH EDGE
# Each edge output leaves straight below the tile pin that drives it, so the
# outputs keep the tiles' channel order.
foreach port [concat [bus_bits edge_valid] [bus_bits edge_fine]] {
    set pin [tile_pin $port]
    if {$pin eq ""} {
        error "$port is not driven by a tile pin"
    }
    lassign $pin x y layer
    place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
}

# WEST AND EAST EDGES
# tclk and its reset enter at the southwest corner, below tile 0. Scan
# inputs and the test controls are on the west edge, scan outputs on the
# east edge. A tile's scan pins sit level with the tile's own, the top's
# chains and the test controls level with the strip, and pins that want the
# same height move up a track at a time.
place_pin_row {tclk tclk_rst_n} left Metal3 8.0 [expr {$tile_lift - 8.0}]

set strip_middle [expr {($tile_top + $macro_bottom) / 2}]
foreach side {west east} ports [list [concat [bus_bits scan_in] test_mode scan_en] [bus_bits scan_out]] {
    set wanted {}
    foreach port $ports {
        set pin [tile_pin $port]
        lappend wanted [list $port [expr {$pin eq "" ? $strip_middle : [lindex $pin 1]}]]
    }
    set x [expr {$side eq "west" ? 0 : $die_width}]
    set last 0.0
    foreach entry [lsort -real -index 1 $wanted] {
        lassign $entry port y
        set y [expr {round(max($y, $last + 2 * $horizontal_step) / $horizontal_step) * $horizontal_step}]
        place_pin -pin_name $port -layer Metal3 -location [list $x $y] -force_to_die_boundary
        set last $y
    }
}
