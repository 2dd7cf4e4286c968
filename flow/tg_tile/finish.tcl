source flow/lib/setup.tcl
source flow/lib/spares.tcl

read_kit {slow fast}
open_stage 5_3_eco
set ::clock_tree_built 1
read_constraints

# SPARE CELLS
# Every spare cell of the spare stage is still there, unchanged and tied.
puts "spare cells kept: [check_spares $report_dir/3_3_spares.txt]"

# FINAL DATABASE AND PARASITICS
set final_dir $build_dir/final
fill_and_save_final $final_dir
extract_corners $final_dir {slow fast}

# REPORTS
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3 > $report_dir/6_final_latency_$corner.txt
    report_clock_skew -scenes $corner -digits 3 > $report_dir/6_final_skew_$corner.txt
    report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 3 > $report_dir/6_final_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $report_dir/6_final_hold_$corner.txt
    puts "$corner: mean clock arrival [format %.3f [mean_clock_arrival tclk $corner]] ns"
}
check_antennas -report_file $report_dir/6_final_antennas.txt
report_stage 6_final
