lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# CLOCK
# The top's trunk taps each tile at the middle of its north edge.
place_pin -pin_name tclk -layer $pin_layer_across_north_south \
    -location [list [expr {($die_x0 + $die_x1) / 2}] $die_y1] -force_to_die_boundary

# EDGE OUTPUTS
# Each channel's 44 pins stand together on the south edge under its eighth
# of the core, channel 0 at the west end, in the order in which the vernier
# macros abut.
set edge_valid [bus_bits edge_valid]
set edge_fine  [bus_bits edge_fine]
set channels   [expr {[llength $edge_valid] / 4}]
set slice      [expr {($core_x1 - $core_x0) / $channels}]
for {set channel 0} {$channel < $channels} {incr channel} {
    set ports {}
    for {set type 0} {$type < 4} {incr type} {
        set edge [expr {4 * $channel + $type}]
        lappend ports [lindex $edge_valid $edge]
        lappend ports {*}[lrange $edge_fine [expr {10 * $edge}] [expr {10 * $edge + 9}]]
    }
    set begin [expr {$core_x0 + $channel * $slice + 2.0}]
    place_pin_row $ports bottom $pin_layer_across_north_south $begin [expr {$begin + $slice - 4.0}]
}

# SCAN
# Chain i runs through the i-th band of flops from the south, so its input
# sits on the west edge and its output on the east edge at that band.
set band [expr {($core_y1 - $core_y0) / [llength $scan_in_ports]}]
set index 0
foreach in_port $scan_in_ports out_port $scan_out_ports {
    set middle [expr {$core_y0 + ($index + 0.5) * $band}]
    place_pin -pin_name $in_port -layer $pin_layer_across_west_east \
        -location [list $die_x0 $middle] -force_to_die_boundary
    place_pin -pin_name $out_port -layer $pin_layer_across_west_east \
        -location [list $die_x1 $middle] -force_to_die_boundary
    incr index
}
set middle [expr {($core_y0 + $core_y1) / 2}]
place_pin_row {scan_en test_mode} left $pin_layer_across_west_east [expr {$middle - 20}] [expr {$middle + 20}]

# NORTH EDGE
# The north pins keep the places of release 1.2's tile, which the top's
# strip, channels and straps were laid out against. The table was written
# from that tile's abstract by flow/tg_tile/north_pins.py.
set north {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED}} continue
    lappend north [$bterm getName]
}

set table [open flow/tg_tile/north_pins.tsv]
set placed {}
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] name x
    if {[lsearch -exact $north $name] < 0} {
        error "north pin $name of the table is not a free pin of the tile"
    }
    place_pin -pin_name $name -layer $pin_layer_across_north_south \
        -location [list $x $die_y1] -force_to_die_boundary
    lappend placed $name
}
close $table
set missing [lmap name $north { if {[lsearch -exact $placed $name] >= 0} continue; set name }]
if {[llength $missing]} {
    error "pins without a place in flow/tg_tile/north_pins.tsv: $missing"
}
puts "north pins placed from the table: [llength $placed]"
