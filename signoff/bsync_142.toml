# BSYNC AT 142 MHZ, THE SAME LAYOUT
include = ["signoff/bsync_142.limits.toml", "signoff/bsync_common.toml"]
design = "design_142.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_7p04.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORT BUDGETS IN FUNCTIONAL MODE
# 30% of the clk_core period, as derived in the plan's section on scan port
# budgets.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.112]
output_ns = [0.0, 2.112]
