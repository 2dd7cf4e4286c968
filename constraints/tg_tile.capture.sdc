# TCLK
# The tester gives one capture pulse at the shift period.
set period 40.0
create_clock -name tclk -period $period [get_ports tclk]
set_clock_uncertainty -setup 0.2 [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Capture mode: the clock gate is held open, so every flop is clocked.
set_case_analysis 1 [get_ports test_mode]
# Capture mode: every flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# The ports keep their shift-mode budgets: the scan ports 40% of the cycle
# on each side, the functional ports their functional budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tclk]
set fast_period 6.666
set tile_share 2.2
set min_in 0.1             ;# fastest clock to output of the top's registers

set scan_in [get_ports scan_in*]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $scan_in
set_input_delay {*}$outside -min $min_in $scan_in
set scan_out [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {0.4 * $period}] $scan_out
set_output_delay {*}$outside -min 0.0 $scan_out

set control_in [get_ports {link_rst wake pf_valid pf_set* pf_control* pf_period* pf_end
                          burst_start cfg_valid cfg_op* cfg_data* status_sel* test_mode}]
set_input_delay {*}$outside -max [expr {$fast_period - $tile_share}] $control_in
set_input_delay {*}$outside -min $min_in $control_in

set fanout_in [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max [expr {$fast_period - 4.0}] $fanout_in
set_input_delay {*}$outside -min $min_in $fanout_in

set offset_in [get_ports offset_data*]
set_input_delay {*}$outside -max [expr {$fast_period - 1.9}] $offset_in
set_input_delay {*}$outside -min $min_in $offset_in

set control_out [get_ports {pf_taken status_word* state* busy sticky*}]
set_output_delay {*}$outside -max [expr {$fast_period - $tile_share}] $control_out
set_output_delay {*}$outside -min 0.0 $control_out

set read_out [get_ports {rd_valid rd_set*}]
set_output_delay {*}$outside -max [expr {$fast_period - 1.7}] $read_out
set_output_delay {*}$outside -min 0.0 $read_out

# The functional budget of the edge outputs (1.02 ns after the mean arrival)
# stands in capture mode too.
set edge_out [get_ports {edge_valid* edge_fine*}]
set_output_delay {*}$outside -max [expr {6.666 - 0.2 - 1.02}] $edge_out
set_output_delay {*}$outside -min 0.0 $edge_out
