# BSYNC
include = "signoff/bsync_common.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/bsync.v"
def = "$flow/final/bsync.def"
gds = "$flow/final/bsync.gds"
