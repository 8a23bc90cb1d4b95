# SIMULATOR
# Four-state event simulation of the bench and of the reset check.
FOUR_STATE_SIM := poppy sim --threads 1

# Gate-level workload runs for stage power. Verilator 5.046 stops on the
# gated netlists of release 1.2 (tools/README.rst, Notes); the simulator's
# Verilator-compatible build takes the same options and runs them.
GATE_VERILATE := poppy verilate
