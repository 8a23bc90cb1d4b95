# CLOCK MARGINS
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_at [at_mean_arrival clk_core]
set fab_at [at_mean_arrival clk_fab]

# WEST, DECIMATOR SAMPLES
set west_in [get_ports {dec_valid dec_i* dec_q*}]
set_input_delay {*}$core_at -max 2.5 $west_in
set_input_delay {*}$core_at -min 0.0 $west_in

# EAST, FFT SAMPLES
set east_out [get_ports {fft_valid fft_i* fft_q* fft_sof fft_timing* fft_tag*}]
set_output_delay {*}$core_at -max 2.5 $east_out
set_output_delay {*}$core_at -min 0.0 $east_out

# SOUTH, EQUALIZER SEEDS AND WRITE-BACK
set south_in [get_ports {eq_seed_ready eq_wb_valid eq_wb_addr* eq_wb_data*}]
set south_out [get_ports {eq_seed_valid eq_seed_data* eq_seed_beat* eq_seed_tag* eq_wb_ready}]
set_input_delay {*}$core_at -max 3.2 $south_in
set_input_delay {*}$core_at -min 0.0 $south_in
set_output_delay {*}$core_at -max 3.2 $south_out
set_output_delay {*}$core_at -min 0.0 $south_out

# NORTH, MAC PACKETS ON CLK_FAB
set north_in [get_ports {mac_in_valid mac_in_data* mac_out_ready}]
set north_out [get_ports {mac_in_ready mac_out_valid mac_out_data*}]
set_input_delay {*}$fab_at -max 5.0 $north_in
set_input_delay {*}$fab_at -min 0.0 $north_in
set_output_delay {*}$fab_at -max 5.0 $north_out
set_output_delay {*}$fab_at -min 0.0 $north_out

# SCAN CHAINS
# Chains 0 to 6 shift on clk_core and chain 7 on clk_fab. Each side gets 30%
# of the chain's clock period in either mode.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_at -max [expr {0.3 * $core_period}] $scan_core_in
set_input_delay {*}$core_at -min 0.0 $scan_core_in
set_output_delay {*}$core_at -max [expr {0.3 * $core_period}] $scan_core_out
set_output_delay {*}$core_at -min 0.0 $scan_core_out
set_input_delay {*}$fab_at -max [expr {0.3 * $fab_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$fab_at -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_at -max [expr {0.3 * $fab_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fab_at -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Each reset is asserted asynchronously and released through a two-flop
# synchronizer, so its paths get a bound of one period of its own clock in
# place of a budget. The input delay of 0 only names the clock.
set_input_delay {*}$core_at 0.0 [get_ports rst_core_n]
set_input_delay {*}$fab_at 0.0 [get_ports rst_fab_n]
# Asynchronous reset: bounded by one clk_core period instead of a budget.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
# The synchronizer's first stage resolves the release, so hold is not checked.
set_false_path -hold -from [get_ports rst_core_n]
# Asynchronous reset: bounded by one clk_fab period instead of a budget.
set_max_delay -ignore_clock_latency -from [get_ports rst_fab_n] $fab_period
# The synchronizer's first stage resolves the release, so hold is not checked.
set_false_path -hold -from [get_ports rst_fab_n]

# CLOCK CROSSINGS
# The clocks are asynchronous. Only the FIFOs' Gray pointers, the FIFO words
# that those pointers qualify, the synchronized resets and the core reset
# sampled by the port hold cross. Each path is
# bounded by the clk_core period, so a pointer is skewed by less than one
# cycle of the faster clock.
# From clk_fab: bounded by one clk_core period in place of a setup check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core] $core_period
# From clk_fab: a synchronizer or a settled FIFO word takes the data, so hold is not checked.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# From clk_core: bounded by one clk_core period in place of a setup check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab] $core_period
# From clk_core: a synchronizer or a settled FIFO word takes the data, so hold is not checked.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
