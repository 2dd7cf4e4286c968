# CLOCKS
create_clock -name tclk -period 6.666 [get_ports tclk]
create_clock -name lclk -period 13.333 [get_ports lclk]
set_clock_uncertainty -setup 0.2 [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]
set_clock_uncertainty -setup 0.4 [get_clocks lclk]
set_clock_uncertainty -hold 0.05 [get_clocks lclk]

# MODE
# Functional mode: the tester ties both test pins low, so the scan muxes,
# the reset bypasses and the open clock gates are out of every path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVE AND LOAD
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

source /opt/signoff/sdc.tcl

# LINK, SYNC AND STATUS (lclk, distant sequencer)
set lclk_inputs [get_ports {link_valid[*] link_data[*] sync_start status_req status_addr[*]}]
set lclk_outputs [get_ports {link_ready[*] status_ack status_data[*] status_busy[*] status_alert}]
set lclk_outside [at_mean_arrival lclk]
set_input_delay {*}$lclk_outside -max 6.7 $lclk_inputs
set_input_delay {*}$lclk_outside -min 0.0 $lclk_inputs
set_output_delay {*}$lclk_outside -max 6.0 $lclk_outputs
set_output_delay {*}$lclk_outside -min 0.0 $lclk_outputs

# EDGE OUTPUTS (tclk, vernier macros abut)
set edge_outputs [get_ports {edge_valid[*] edge_fine[*]}]
set tclk_outside [at_mean_arrival tclk]
set_output_delay {*}$tclk_outside -max 2.7 $edge_outputs
set_output_delay {*}$tclk_outside -min 0.0 $edge_outputs

# SCAN PORTS
# Chains 24 to 28 are the top's lclk chains, every other chain is on tclk.
# The ports carry no functional data, so they get 30% of their clock's
# period at either end.
set tclk_scan_in {}
set tclk_scan_out {}
set lclk_scan_in {}
set lclk_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    set domain [expr {$chain >= 24 && $chain <= 28 ? "lclk" : "tclk"}]
    lappend ${domain}_scan_in "scan_in\[$chain\]"
    lappend ${domain}_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$tclk_outside -max 2.0 [get_ports $tclk_scan_in]
set_input_delay {*}$tclk_outside -min 0.0 [get_ports $tclk_scan_in]
set_output_delay {*}$tclk_outside -max 2.0 [get_ports $tclk_scan_out]
set_output_delay {*}$tclk_outside -min 0.0 [get_ports $tclk_scan_out]
set_input_delay {*}$lclk_outside -max 4.0 [get_ports $lclk_scan_in]
set_input_delay {*}$lclk_outside -min 0.0 [get_ports $lclk_scan_in]
set_output_delay {*}$lclk_outside -max 4.0 [get_ports $lclk_scan_out]
set_output_delay {*}$lclk_outside -min 0.0 [get_ports $lclk_scan_out]

# RESETS
# Both resets are asynchronous and reach the first stages of their two-stage
# synchronizers in each domain. Their delay is bounded by one tclk period so
# that no domain leaves reset a clock later than designed. Hold is
# meaningless against a clock that does not launch them.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports {tclk_rst_n lclk_rst_n}]
set_false_path -hold -from [get_ports {tclk_rst_n lclk_rst_n}]

# Either reset pin also takes link_ready low through a gate, and the lclk
# pin status_ack, ahead of their synchronizers. Neither side of a link FIFO
# and no part of the status read enters reset earlier than one lclk period
# after the fall, so the fall must reach the sequencer within that period,
# its output budget included.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {tclk_rst_n lclk_rst_n}] \
    -to [get_ports {link_ready[*] status_ack}]

# CLOCK CROSSINGS
# tclk and lclk are asynchronous. Every path between them ends in a
# two-stage synchronizer, a Gray-coded FIFO pointer or a word that a
# handshake holds still. The setup bound of one tclk period keeps the bits of
# a Gray pointer within one source clock of each other, and a hold check has
# no meaning between unrelated edges.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks tclk] -to [get_clocks lclk]
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks tclk]
set_false_path -hold -from [get_clocks tclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks tclk]

# MEMORY TEST DATA AND MASK
# The memory test changes a macro's BIST data and mask pins only in a clock
# in which the macro does not write, so no write ever samples a new value at
# the edge that launches it (specification, Memory test). The hold check at
# those pins therefore moves back by one clock, and a testbench assertion at
# every macro checks the rule in each run of the probe bench.
set_multicycle_path -hold 1 -to [get_pins {*/A_BIST_DIN[*] */A_BIST_BM[*]}]

# MEMORY TEST COMPARE
# An element's data pattern goes out with its first access after two clocks
# without access, and its first read is compared two clocks after that, so
# a fail flag only ever samples a pattern that has stood still for the two
# clocks before (specification, Memory test). The path from the pattern
# registers through the decoder to the fail flags therefore has three
# clocks. A testbench assertion at every bank checks the rule in each run of
# the probe bench.
set memtest_pattern [get_cells {*u_port.data_background* *u_port.data_invert*}]
set memtest_fail [get_cells {*u_bank.fail*}]
set_multicycle_path -setup 3 -from $memtest_pattern -to $memtest_fail
set_multicycle_path -hold 2 -from $memtest_pattern -to $memtest_fail
