# SCAN SHIFT
# The stitched netlist shifts a pattern through all eight chains, and a copy
# with one link cut must fail. The final netlist replaces the default once
# the flow writes it.
SCAN_NETLIST ?= build/flow/7_scan_stitch.v
SCAN_DIR ?= build/scan

.PHONY: scan-shift

scan-shift:
	python3 tests/scan_shift.py --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)
