# CLOCKS
# The grade file sets core_period and fab_period before it reads this one.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]

# CASE ANALYSIS
# Functional operation holds scan shift off, so the scan muxes pass data.
set_case_analysis 0 [get_ports scan_en]
# Functional operation releases every register through its reset synchronizer.
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc
