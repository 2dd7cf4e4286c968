source flow/lib/setup.tcl

read_kit slow
open_stage 1_floorplan

# SCAN FLOPS
set enable_net [port_net $scan_enable_port]
set swapped [swap_scan_flops $scan_pairs $scan_enable_pin $scan_data_pin $enable_net]
puts "scan flops: $swapped"
global_connect

report_design_area
save_stage 2_scan
