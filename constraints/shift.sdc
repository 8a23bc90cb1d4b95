# CLOCKS
# Both clock ports carry the 25 MHz shift clock and keep their names.
set core_period 40.0
set fab_period 40.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]

# CASE ANALYSIS
# Scan shift selects the chain input of every scan flop.
set_case_analysis 1 [get_ports scan_en]
# The reset pins drive the registers directly, past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc
