# AREA AUDIT
# Standard-cell area of the synthesized netlist by unit and by kind. Gates
# are shared among the register groups, macros and clock gates that they
# feed; the read side of a FIFO counts as its storage.
AUDIT_DIR = $(FLOW_OUT)/reports/area_audit

.PHONY: area-audit test-area-audit

area-audit: $(FLOW_OUT)/synth/bsync.v
	mkdir -p $(AUDIT_DIR)
	python3 scripts/area_audit.py $(FLOW_OUT)/synth/bsync.v $(FLOW_OUT)/synth/cells.rpt \
		--csv $(AUDIT_DIR)/units.csv --groups $(AUDIT_DIR)/groups.csv

# CHECK OF THE CHECK
# A cell report that lacks a cell of the netlist must stop the audit.
AUDIT_BAD_DIR = $(FLOW_OUT)/bad_inputs/area_audit

test-area-audit: $(FLOW_OUT)/synth/bsync.v
	rm -rf $(AUDIT_BAD_DIR) && mkdir -p $(AUDIT_BAD_DIR)
	grep -v 'sg13g2_xor2_1$$' $(FLOW_OUT)/synth/cells.rpt > $(AUDIT_BAD_DIR)/cells.rpt
	if python3 scripts/area_audit.py $(FLOW_OUT)/synth/bsync.v $(AUDIT_BAD_DIR)/cells.rpt \
		--csv $(AUDIT_BAD_DIR)/units.csv > $(AUDIT_BAD_DIR)/audit.log 2>&1; then \
		echo "test-area-audit: FAIL, a report without xor2_1 passed"; exit 1; fi
	grep -q 'sg13g2_xor2_1' $(AUDIT_BAD_DIR)/audit.log \
		|| { echo "test-area-audit: FAIL, the missing cell was not named"; exit 1; }
	@echo "test-area-audit: PASS, a report without a cell of the netlist failed"
