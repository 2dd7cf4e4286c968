# BLOCK AND FOLDERS
set design    $::env(FLOW_DESIGN)
set block_dir $::env(FLOW_BLOCK_DIR)
set build_dir $::env(FLOW_BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

set_thread_count $::env(NUM_CORES)

# SHARED SCRIPTS
set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/kit.tcl
source $flow_lib/procs.tcl
source $flow_lib/scan.tcl

# BLOCK SETTINGS
source $block_dir/setup.tcl
