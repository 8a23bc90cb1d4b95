# CLOCK PERIODS
# The 142 MHz grade of the same layout.
set core_period 7.04
set fab_period 10.0

source constraints/func_mode.sdc
