source flow/lib/setup.tcl

# One corner per session. With several loaded, every view takes the slow
# corner's clock to output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_kit $corner
open_stage 6_final

# CONSTRAINTS
read_view_constraints $view_dir
read_spef $build_dir/final/${design}_$corner.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# ABSTRACT
# Every layer that the tile uses is blocked over its whole die, so the top
# routes across it only on TopMetal2.
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
