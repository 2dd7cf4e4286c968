# SETTINGS FROM MAKE
set top      $::env(SYNTH_TOP)
set sources  $::env(SYNTH_SOURCES)
set sdc      $::env(SYNTH_SDC)
set out_dir  $::env(SYNTH_OUT)
set libs     $::env(SYNTH_LIBS)
set tech_lef $::env(SYNTH_TECH_LEF)
set netlist  $out_dir/synth.v
if {[info exists ::env(SYNTH_NETLIST)]} {
    set netlist $::env(SYNTH_NETLIST)
}

set_thread_count $::env(NUM_CORES)

# LIBRARIES
foreach lib $libs {
    read_liberty $lib
}
read_lef -tech $tech_lef
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Every register of the RTL keeps its own cell and polarity, so the
# sign-off RTL check and the scan chains can follow them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set options [list -top $top]
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend options -parameter $parameter
    }
}
read_rtl {*}$options {*}$sources

# CONSTRAINTS
# The constraints source the sign-off helper for port budgets.
read_sdc -read_dir /opt/signoff $sdc

# BUILD
file mkdir $out_dir
file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $netlist
write_register_record $out_dir/registers.tsv
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_self_check > $out_dir/synth_self_check.txt
