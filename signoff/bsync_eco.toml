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
reason = "release 1.1 adds the missed-burst counter as a functional ECO on the signed-off 1.0 layout"

# The ECO takes out only fill cells to make room. Frozen compares no fill, so
# an except that names them matches no change and fails; no decap or logic
# cell of 1.0 is removed, and nothing is excepted.

# ECO TARGETS
# Derived in the plan (Release 1.1, ECO targets): the patch's 86 cells with
# no repair cell, no 1.0 cell moved, resized or removed, and the 156 nets
# that gain a pin with a quarter more for neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 86

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 195
