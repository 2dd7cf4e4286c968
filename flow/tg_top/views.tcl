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
read_view_constraints $view_dir
read_spef $build_dir/final/${design}_$corner.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# ABSTRACT
# The top's grid and signals take every layer up to TopMetal2, so the
# abstract blocks each of them over the whole die and leaves only the pins.
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
