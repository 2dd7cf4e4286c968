# TCLK
set period 6.666
create_clock -name tclk -period $period [get_ports tclk]
set_clock_uncertainty -setup 0.2 [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode: scan shift is off and the clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Every port but the clock, the reset and the test pins is registered inside
# the tile. The tile keeps tile_share of each cycle, 0.2 ns
# of setup uncertainty included, for its port buffer, the wire to that
# register and its setup or clock to output; the top gets the rest for its
# wires across the strip. Delays count from the mean clock arrival at the
# tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tclk]
set tile_share 2.2
set min_in 0.1             ;# fastest clock to output of the top's registers

# Burst control, prefetch, configuration and status select come from the
# strip, up to 1.3 mm away for the outer tiles, whose prefetch reader sits at
# the die centre.
set control_in [get_ports {link_rst wake pf_valid pf_set* pf_control* pf_period* pf_end
                          burst_start cfg_valid cfg_op* cfg_data* status_sel* test_mode}]
set_input_delay {*}$outside -max [expr {$period - $tile_share}] $control_in
set_input_delay {*}$outside -min $min_in $control_in

# The reset and the scan enable reach every flop of the tile through a
# buffer tree, so the tile keeps 4.0 ns of their cycle.
set fanout_in [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max [expr {$period - 4.0}] $fanout_in
set_input_delay {*}$outside -min $min_in $fanout_in

# Offset words are launched from the capture registers at the macro pins
# and cross the channel and the strip in one clock (S+5 for even words), so
# they arrive late and the tile keeps 1.9 ns.
set offset_in [get_ports offset_data*]
set_input_delay {*}$outside -max [expr {$period - 1.9}] $offset_in
set_input_delay {*}$outside -min $min_in $offset_in

# Status, state and prefetch handshake go to the strip.
set control_out [get_ports {pf_taken status_word* state* busy sticky*}]
set_output_delay {*}$outside -max [expr {$period - $tile_share}] $control_out
set_output_delay {*}$outside -min 0.0 $control_out

# The offset read is registered in the group's slice in the strip, in the
# next clock: the tile keeps 1.7 ns.
set read_out [get_ports {rd_valid rd_set*}]
set_output_delay {*}$outside -max [expr {$period - 1.7}] $read_out
set_output_delay {*}$outside -min 0.0 $read_out

# Edge outputs must reach the block's pins 3.77 ns after the tclk port edge,
# because the vernier samples them on the source clock. The top takes
# 1.45 ns to the tile's clock pin and 0.15 ns from the tile's pin to its own,
# and the registers sit 1.15 ns after the tile's clock pin on average. That
# leaves 1.02 ns from the mean arrival to the tile's pin.
set edge_share [expr {3.77 - 1.45 - 0.15 - 1.15}]
set edge_out [get_ports {edge_valid* edge_fine*}]
set_output_delay {*}$outside -max [expr {$period - 0.2 - $edge_share}] $edge_out
set_output_delay {*}$outside -min 0.0 $edge_out

# Scan ports run to the neighbouring tile or the top's scan pins.
set scan_in [get_ports scan_in*]
set_input_delay {*}$outside -max [expr {$period - $tile_share}] $scan_in
set_input_delay {*}$outside -min $min_in $scan_in
set scan_out [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {$period - $tile_share}] $scan_out
set_output_delay {*}$outside -min 0.0 $scan_out
