# GLOBAL-ROUTE RC CALIBRATION
# The estimate on a run's global routes is measured against the extraction
# of its routed layout, and the layer and via values that make them agree
# are fitted into flow/rc_calibration.tcl. RC_FLOW is the run's flow folder,
# which is only read, and RC_RUN its name:
# make rc-measure rc-fit RC_RUN=r51 RC_FLOW=<r51's flow folder>
RC_RUN ?= $(notdir $(FLOW_OUT))
RC_FLOW ?= $(FLOW_OUT)
RC_DIR ?= build/rc_fit/$(RC_RUN)
RC_CALIBRATION ?= flow/rc_calibration.tcl
RC_THREADS ?= 4
rc-measure rc-check test-rc-check: PNR_THREADS = $(RC_THREADS)

.PHONY: rc-measure rc-fit rc-check test-rc-check

rc-measure:
	@[ -f $(RC_FLOW)/10_global_route.odb ] && [ -f $(RC_FLOW)/11_detail_route_fast.spef ] \
		|| { echo "rc-measure: ERROR no global route or extraction in $(RC_FLOW)"; exit 1; }
	rm -rf $(RC_DIR)/measure && mkdir -p $(RC_DIR)/measure
	RC_MODE=extracted RC_FLOW=$(RC_FLOW) RC_OUT=$(RC_DIR)/measure $(PNR_RUN) flow/rc_measure.tcl \
		> $(RC_DIR)/measure_extracted.log 2>&1 || { tail -5 $(RC_DIR)/measure_extracted.log; exit 1; }
	RC_MODE=estimate RC_PROBES=1 RC_FLOW=$(RC_FLOW) RC_OUT=$(RC_DIR)/measure $(PNR_RUN) flow/rc_measure.tcl \
		> $(RC_DIR)/measure_estimate.log 2>&1 || { tail -5 $(RC_DIR)/measure_estimate.log; exit 1; }
	@grep "^rc_measure: worst" $(RC_DIR)/measure_estimate.log

rc-fit:
	python3 scripts/rc_fit.py fit --measure $(RC_DIR)/measure --run $(RC_RUN) --out flow/rc_calibration.tcl \
		--platform-rc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl --tech-lef $(call platform_copy,$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef) \
		--def $(RC_FLOW)/11_detail_route.def \
		--command "make rc-fit RC_RUN=$(RC_RUN)" | tee $(RC_DIR)/fit.log

# rc_check(calibration file, folder)
rc_check = rm -rf $(2) && mkdir -p $(2) && \
	RC_MODE=estimate RC_CALIBRATION=$(1) RC_FLOW=$(RC_FLOW) RC_OUT=$(2) $(PNR_RUN) flow/rc_measure.tcl \
		> $(2)/measure.log 2>&1 || { tail -5 $(2)/measure.log; exit 1; }; \
	python3 scripts/rc_fit.py check --measure $(RC_DIR)/measure --calibrated $(2)

rc-check:
	@$(call rc_check,$(RC_CALIBRATION),$(RC_DIR)/check) | tee $(RC_DIR)/check.log

# The check must fail on a calibration with half the capacitance.
RC_BAD_DIR := $(RC_DIR)/bad_inputs
test-rc-check:
	rm -rf $(RC_BAD_DIR) && mkdir -p $(RC_BAD_DIR)
	awk '$$1 ~ /^Metal[0-9]$$/ && NF == 3 { value = $$3; sub(/}/, "", value); $$3 = sprintf("%.5e}", value / 2); halved++ } \
		{ print } END { exit halved == 0 }' $(RC_CALIBRATION) > $(RC_BAD_DIR)/rc_half_cap.tcl \
		|| { echo "test-rc-check: FAIL, no capacitance to halve"; exit 1; }
	@$(call rc_check,$(RC_BAD_DIR)/rc_half_cap.tcl,$(RC_BAD_DIR)/check) > $(RC_BAD_DIR)/check.log; \
		status=$$?; tail -1 $(RC_BAD_DIR)/check.log; \
		[ $$status -eq 1 ] && grep -q "^rc_check: FAIL" $(RC_BAD_DIR)/check.log \
		|| { echo "test-rc-check: FAIL, half the capacitance gave exit $$status"; exit 1; }
	@echo "test-rc-check: PASS, half the capacitance failed as it must"
