# BSYNC
include = "signoff/bsync_common.toml"
design = "design.json"
# The rtl check's second ABC step (conflict limit 3,000) took 3.5 min in
# r16 and 5.6 min in 1.1's check; a busy machine ran past the 6 min that
# patience 3 gives it, and its points then fell to random cycles. Six
# gives that step 12 min.
patience = 6

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/bsync.v"
def = "$flow/final/bsync.def"
gds = "$flow/final/bsync.gds"
