# CLOCKS
# The tester gives one capture pulse at the shift period, on one of the two
# clocks.
create_clock -name tclk -period 40.0 [get_ports tclk]
create_clock -name lclk -period 40.0 [get_ports lclk]
set_clock_uncertainty -setup 0.2 [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]
set_clock_uncertainty -setup 0.4 [get_clocks lclk]
set_clock_uncertainty -hold 0.05 [get_clocks lclk]

# MODE
# Capture mode: test_mode stays high and scan_en is low, so every flop takes
# its functional input while the clock gates stay open, the macros stay
# disabled and each reset port reaches its registers directly.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVE AND LOAD
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

source /opt/signoff/sdc.tcl

# LINK, SYNC AND STATUS (lclk, distant sequencer)
# The functional budgets of the ports stand in capture mode too.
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
# The shift budgets stand, since the capture pulse moves the first bit out.
set tclk_scan_in {}
set tclk_scan_out {}
set lclk_scan_in {}
set lclk_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    set domain [expr {$chain >= 24 && $chain <= 28 ? "lclk" : "tclk"}]
    lappend ${domain}_scan_in "scan_in\[$chain\]"
    lappend ${domain}_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$tclk_outside -max 12.0 [get_ports $tclk_scan_in]
set_input_delay {*}$tclk_outside -min 0.0 [get_ports $tclk_scan_in]
set_output_delay {*}$tclk_outside -max 12.0 [get_ports $tclk_scan_out]
set_output_delay {*}$tclk_outside -min 0.0 [get_ports $tclk_scan_out]
set_input_delay {*}$lclk_outside -max 12.0 [get_ports $lclk_scan_in]
set_input_delay {*}$lclk_outside -min 0.0 [get_ports $lclk_scan_in]
set_output_delay {*}$lclk_outside -max 12.0 [get_ports $lclk_scan_out]
set_output_delay {*}$lclk_outside -min 0.0 [get_ports $lclk_scan_out]

# RESETS
# Both resets are asynchronous. In test mode the synchronizers pass them
# straight to every register of their domain, and the tester holds them
# inactive through shift and capture. Half a period bounds the spread of
# the reset tree, and hold has no meaning against a clock that does not
# launch them.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {tclk_rst_n lclk_rst_n}]
set_false_path -hold -from [get_ports {tclk_rst_n lclk_rst_n}]

# CLOCK CROSSINGS
# Only one clock pulses in a capture cycle, so a path between tclk and lclk
# is launched by its source's last shift edge, a period or more before the
# capture edge, and never races it. The functional bound of one tclk period
# is kept, and a hold check has no meaning between edges that never share a
# cycle.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks tclk] -to [get_clocks lclk]
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks tclk]
set_false_path -hold -from [get_clocks tclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks tclk]
