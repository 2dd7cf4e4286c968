source flow/lib/setup.tcl

# The mode's constraints, resolved on the routed top at the slow corner, so
# that the hand-off SDC names the reference pins of its port budgets and
# needs no helper script.
set mode $::env(HANDOFF_MODE)
set out_dir $build_dir/views
file mkdir $out_dir

read_kit slow $macro_lefs [dict get $macro_corner_libs slow]
open_stage 6_final
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
read_spef $build_dir/final/${design}_slow.spef

write_sdc -no_timestamp $out_dir/$design.$mode.sdc
