source flow/lib/setup.tcl

read_kit slow
open_stage 2_scan
read_constraints
read_kit_wires

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# Chains are stitched by where the flops landed, then the scan data nets
# join the next placement like any other net.
set flops [scan_flops [dict values $scan_pairs]]
set lengths [stitch_scan_chains $flops $scan_chain_count $scan_in_ports $scan_out_ports \
    $scan_data_pin $scan_out_pin $sync_first_stage]
puts "scan chain lengths: $lengths"
write_scan_chains $report_dir/3_1_scan_chains.tsv $scan_in_ports $scan_data_pin $scan_out_pin

save_stage 3_1_global_place
