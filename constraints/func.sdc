# CLOCK PERIODS
# The 160 MHz grade.
set core_period 6.25
set fab_period 10.0

source constraints/func_mode.sdc
