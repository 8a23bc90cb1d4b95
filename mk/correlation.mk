# TIMING CORRELATION
# The worst path of each class, and sign-off's worst endpoints, are timed on
# the final layout in the flow's setting and in sign-off's, and the
# difference is split by its causes. The run fails where the flow reads
# more slack than sign-off by more than the tolerance.
CORRELATION_SIGNOFF_DIR ?= build/signoff/bsync
CORRELATION_DIR ?= $(FLOW_OUT)/correlation
CORRELATION_TOLERANCE ?= 0.010
CORRELATION_COUNT ?= 8
run_correlation = python3 scripts/correlation.py --signoff $(CORRELATION_SIGNOFF_DIR) --flow-out $(FLOW_OUT) \
	--run '$(PNR_RUN)' --tolerance $(CORRELATION_TOLERANCE) --count $(CORRELATION_COUNT) $(1)

.PHONY: path-classes-final timing-correlation test-timing-correlation

path-classes-final: $(FLOW_OUT)/final/bsync.gds
	@mkdir -p $(FLOW_OUT)/reports
	PATHS_STAGE=final PATHS_CORNER=slow PATHS_DELAY=max $(PNR_RUN) flow/path_classes.tcl > $(FLOW_OUT)/path_classes_slow.log 2>&1 \
		|| { tail -5 $(FLOW_OUT)/path_classes_slow.log; exit 1; }
	PATHS_STAGE=final PATHS_CORNER=fast PATHS_DELAY=min $(PNR_RUN) flow/path_classes.tcl > $(FLOW_OUT)/path_classes_fast.log 2>&1 \
		|| { tail -5 $(FLOW_OUT)/path_classes_fast.log; exit 1; }

timing-correlation: path-classes-final
	@[ -d $(CORRELATION_SIGNOFF_DIR)/timing ] || { echo "correlation: ERROR no sign-off run in $(CORRELATION_SIGNOFF_DIR)"; exit 1; }
	$(call run_correlation,--work $(CORRELATION_DIR)) | tee $(FLOW_OUT)/reports/correlation.log

# The same run must fail when the flow's parasitics hold 30% less
# capacitance than the layout has.
CORRELATION_BAD_DIR := $(FLOW_OUT)/bad_inputs/correlation
test-timing-correlation: timing-correlation
	rm -rf $(CORRELATION_BAD_DIR) && mkdir -p $(CORRELATION_BAD_DIR)/extracted
	for name in bsync bsync_slow bsync_fast; do \
		python3 scripts/scale_spef.py --resistance 1 --capacitance 0.7 $(CORRELATION_DIR)/extracted/$$name.spef \
			$(CORRELATION_BAD_DIR)/extracted/$$name.spef || exit 1; \
	done
	$(call run_correlation,--work $(CORRELATION_BAD_DIR) --extracted $(CORRELATION_BAD_DIR)/extracted) \
		> $(CORRELATION_BAD_DIR)/correlation.log; \
		status=$$?; tail -1 $(CORRELATION_BAD_DIR)/correlation.log; \
		[ $$status -eq 1 ] && grep -q "^correlation: FAIL .* the flow reads .* more slack than sign-off (" $(CORRELATION_BAD_DIR)/correlation.log \
		|| { echo "test-timing-correlation: FAIL, the parasitics with less capacitance gave exit $$status"; exit 1; }
	@echo "test-timing-correlation: PASS, parasitics with less capacitance failed as they must"
