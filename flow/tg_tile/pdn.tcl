connect_kit_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS
# The rails take the height of the cells' own supply pins.
set master [[ord::get_db] findMaster sg13g2_inv_1]
foreach pin [[$master findMTerm VDD] getMPins] {
    set rail_width [microns [[lindex [$pin getGeometry] 0] getDY]]
}

# STRAPS
# Offsets place a strap's centre line. Metal5 straps run along the middle
# of a row, halfway between two rails, and are narrow enough to stay clear
# of the Metal5 pads of the rails' via stacks (at 1.8 um they were not, and
# the rails under them lost their vias). TopMetal1 pairs spread evenly over
# the core's width.
set row_height [microns [[find_site $kit_site] getHeight]]
set m5_offset  [expr {$row_height / 2}]
set m5_spacing [expr {$row_height - $m5_width}]

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set tm1_spacing [expr {$tm1_pitch / 2 - $tm1_width}]
set pairs       [expr {int(($core_x1 - $core_x0) / $tm1_pitch)}]
set tm1_offset  [expr {(($core_x1 - $core_x0) - ($pairs - 0.5) * $tm1_pitch) / 2}]

define_pdn_grid -name tile_grid -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid tile_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid tile_grid -layer Metal5 -width $m5_width -pitch $m5_pitch \
    -offset $m5_offset -spacing $m5_spacing
add_pdn_stripe -grid tile_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset $tm1_offset -spacing $tm1_spacing
add_pdn_connect -grid tile_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid tile_grid -layers {Metal5 TopMetal1}
pdngen

# CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/1_floorplan_grid_$net.rpt
}
