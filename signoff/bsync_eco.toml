# RELEASE 1.1: THE MISSED-BURST COUNTER, A FUNCTIONAL ECO ON THE 1.0 LAYOUT
# The design file names the patched copy of the RTL and the bench that
# `make eco-src` writes. files.synth is the patched RTL's own synthesis, so
# that equiv proves the ECO netlist against it and rtl against the patched
# RTL. The layout must keep release 1.0's ports, pins and outline, and move
# or remove none of its cells but the fill that made room for the new ones.
include = "signoff/bsync_common.toml"
name = "bsync-eco"
design = "eco/design.json"
patience = 3

[vars]
flow = "build/eco/flow"
start = "build/flow"

[files]
synth = "$flow/synth/bsync.v"
def = "$flow/final/bsync.def"
gds = "$flow/final/bsync.gds"

[frozen]
start = "$start/final/bsync.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
