source flow/lib/setup.tcl

read_kit slow $macro_lefs $macro_libs
open_stage 1_floorplan

# SCAN FLOPS
set enable_net [port_net $scan_enable_port]
set swapped [swap_scan_flops $scan_pairs $scan_enable_pin $scan_data_pin $enable_net]
puts "scan flops: $swapped"
global_connect

# A register without a scan twin would break a chain.
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master getName] ni [dict values $scan_pairs]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "registers without a scan twin: [lrange $plain 0 9]"
}

report_design_area
save_stage 2_scan
