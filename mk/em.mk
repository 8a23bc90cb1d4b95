# CURRENT DENSITY
# The supply grid's resistors and currents come from sign-off's static IR
# analysis, and the wire widths and via cuts from the final DEF. Cut limits
# are read per cut unless EM_VIA_LIMIT=per-area.
EM_IR_DIR ?= build/signoff/bsync/ir
EM_NETS := VDD VSS
EM_FINAL ?= $(FLOW_OUT)/final
EM_VIA_LIMIT ?= per-cut
EM_TECH_LEF = $(call platform_copy,$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef)
EM_MACRO_LEFS = $(foreach macro,$(SRAM_MASTERS),$(call platform_copy,$(KIT_REF)/sg13g2_sram/lef/$(macro).lef))
em_check = python3 scripts/em_check.py --def $(1) --tech-lef $(EM_TECH_LEF) $(addprefix --macro-lef ,$(EM_MACRO_LEFS)) \
	--via-limit $(EM_VIA_LIMIT) $(2)

.PHONY: em-check test-em-check corner-power

em-check:
	@mkdir -p $(FLOW_OUT)/reports
	$(call em_check,$(EM_FINAL)/bsync.def,$(foreach net,$(EM_NETS),$(EM_IR_DIR)/$(net).current.csv)) > $(FLOW_OUT)/reports/em_check.rpt; \
		status=$$?; tail -1 $(FLOW_OUT)/reports/em_check.rpt; exit $$status

# The check must fail on one current raised past its limit (exit 1), and on
# a resistor on a layer where the grid has no wire (exit 2).
EM_BAD_DIR := $(FLOW_OUT)/bad_inputs/em
test-em-check:
	rm -rf $(EM_BAD_DIR) && mkdir -p $(EM_BAD_DIR)/raised $(EM_BAD_DIR)/unmatched
	awk -F, -v OFS=, '$$1 == "Metal1" && $$4 == "Metal2" && $$7 > 1e-5 && !done { $$7 = $$7 * 1000; done = 1 } { print }' \
		$(EM_IR_DIR)/VDD.current.csv > $(EM_BAD_DIR)/raised/VDD.current.csv
	{ cat $(EM_IR_DIR)/VDD.current.csv; echo "Metal2,500.0000,500.0000,Metal2,501.0000,500.0000,1.000e-05"; } \
		> $(EM_BAD_DIR)/unmatched/VDD.current.csv
	$(call em_check,$(EM_FINAL)/bsync.def,$(EM_BAD_DIR)/raised/VDD.current.csv) > $(EM_BAD_DIR)/raised.rpt; \
		status=$$?; tail -1 $(EM_BAD_DIR)/raised.rpt; \
		[ $$status -eq 1 ] || { echo "test-em-check: FAIL, a raised current gave exit $$status"; exit 1; }
	$(call em_check,$(EM_FINAL)/bsync.def,$(EM_BAD_DIR)/unmatched/VDD.current.csv) > $(EM_BAD_DIR)/unmatched.rpt; \
		status=$$?; grep -m1 "ERROR" $(EM_BAD_DIR)/unmatched.rpt; \
		[ $$status -eq 2 ] || { echo "test-em-check: FAIL, an unmatched resistor gave exit $$status"; exit 1; }
	@echo "test-em-check: PASS, both bad inputs failed as they must"

# CORNER POWER
# One session a corner, on the final layout with the nominal parasitics.
corner-power: PNR_THREADS = 4
corner-power:
	@mkdir -p $(FLOW_OUT)/reports
	for corner in typ slow; do \
		POWER_CORNER=$$corner POWER_FINAL=$(EM_FINAL) POWER_REPORT=$(FLOW_OUT)/reports/corner_power_$$corner.rpt \
			$(PNR_RUN) flow/corner_power.tcl > $(FLOW_OUT)/corner_power_$$corner.log 2>&1 \
			|| { tail -20 $(FLOW_OUT)/corner_power_$$corner.log; exit 1; }; \
		grep "^corner_power:" $(FLOW_OUT)/corner_power_$$corner.log; \
	done
