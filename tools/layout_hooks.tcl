# HOLD REPAIR
# The layout tool pads ends that meet the hold margin narrowly, for coupling
# and variation, on top of the margin it is given. The flow derives its
# margins itself, so the repair keeps nothing in hand at ends that meet them.
set ::hold_repair_options {-hold_missed_only}
