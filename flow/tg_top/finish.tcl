source flow/lib/setup.tcl

read_corners {slow fast}
open_stage 5_2_detailed_route
read_constraints
foreach corner {slow fast} {
    dict set tile_delays $corner [tile_insertion_delay $corner]
}
set ::clock_tree_built 1
read_constraints

# FILL
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $kit_fill_cells
global_connect
check_placement -verbose

# FINAL DATABASE
set final_dir $build_dir/final
file mkdir $final_dir
save_stage 6_final
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/${design}_power.v

# PARASITICS
# One extraction serves every corner. The slow corner takes its
# capacitance 12% up and the fast corner 12% down, the spread that
# sign-off gives the kit's rules.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/${design}_typ.spef

set channel [open $final_dir/${design}_typ.spef]
set spef [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open $final_dir/${design}_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    close $channel
}
unset spef

foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/${design}_$corner.spef
}

# REPORTS
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -include_internal_latency -digits 3 > $report_dir/6_final_latency_$corner.txt
    report_clock_skew -scenes $corner -include_internal_latency -digits 3 > $report_dir/6_final_skew_$corner.txt
    report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 3 > $report_dir/6_final_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $report_dir/6_final_hold_$corner.txt
}
report_clock_taps $report_dir/6_final_taps.txt $tile_delays
check_antennas -report_file $report_dir/6_final_antennas.txt
report_stage 6_final
report_top_stage 6_final
