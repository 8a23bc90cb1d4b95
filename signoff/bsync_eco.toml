# RELEASE 1.3: THE EVENT COUNTER CLEARS, A METAL-ONLY ECO ON RELEASE 1.2
# The design file names the patched copy of the RTL and the bench that
# `make eco-src` writes. files.synth is the patched RTL's own synthesis, so
# that equiv proves the ECO netlist against it and rtl against the patched
# RTL. The layout keeps every base layer of release 1.2: the same cells in
# the same places, fill and decap included, and only metal and vias change,
# and of those only the layers that the plan gives (Release 1.3, masks).
include = "signoff/bsync_common.toml"
name = "bsync-eco"
design = "eco/design.json"
patience = 6

[vars]
flow = "build/eco/flow"
start = "build/flow"

[files]
synth = "$flow/synth/bsync.v"
def = "$flow/final/bsync.def"
gds = "$flow/final/bsync.gds"

[frozen]
start = "$start/final/bsync.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 is a metal-only ECO on the 1.2 layout: every cell of 1.2 stays where it is, and the masks from Via4 up are held"

# ECO TARGETS
# Derived in the plan (Release 1.3, ECO targets): spare cells only, so no
# cell is added, removed, moved or resized; the nets whose pins change,
# with the neighbours that the router may shift on the free layers.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
