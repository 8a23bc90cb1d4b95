# SIMULATOR
# Four-state event simulation of the bench and of the reset check.
FOUR_STATE_SIM := poppy sim --threads 1
