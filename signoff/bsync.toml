# BSYNC AT 160 MHZ
include = ["signoff/bsync.limits.toml", "signoff/bsync_common.toml"]
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORT BUDGETS IN FUNCTIONAL MODE
# 30% of the clk_core period, as derived in the plan's section on scan port
# budgets.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.875]
output_ns = [0.0, 1.875]
