source flow/lib/setup.tcl

# One corner per session, as for the tile. With several loaded, every view
# takes the slow corner's clock to output, which hides hold misses at the
# chip top.
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# The tiles' own view of the same corner gives the arcs through them.
read_kit $corner $macro_lefs [dict get $macro_corner_libs $corner]
open_stage 6_final

# CONSTRAINTS
# The model would count the input driver into every arc, the clock's too,
# so the views are written from a copy of the SDC without set_driving_cell.
set channel [open $flow_sdc]
set lines [split [read $channel] \n]
close $channel
set flow_sdc $view_dir/${design}_views.sdc
set channel [open $flow_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel

set ::clock_tree_built 1
read_constraints
read_spef $build_dir/final/${design}_$corner.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# ABSTRACT
# The top's grid and signals take every layer up to TopMetal2, so the
# abstract blocks each of them over the whole die and leaves only the pins.
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
