source flow/lib/setup.tcl

read_kit slow
open_netlist $netlist
read_constraints

# OUTLINE AND ROWS
floorplan_from_die $tile_width $tile_height $core_margin_x $core_margin_y $kit_site
make_kit_tracks
set_routing_layers -signal $signal_layers

# PINS
source $block_dir/pins.tcl

# POWER GRID
source $block_dir/pdn.tcl

report_design_area
save_stage 1_floorplan
