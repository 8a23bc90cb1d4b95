# CHECKS OF THE CHECKS
# The flow's own checks must fail on a bad input. Each target builds a broken
# input from the committed one and expects the check to fail with its own
# message: constraints without the east output delays and with a port that
# does not exist, and a final utilization bound that the layout cannot meet.
BAD_DIR := $(FLOW_OUT)/bad_inputs

.PHONY: test-ci-checks test-final-checks

test-ci-checks: $(FLOW_OUT)/7_scan_stitch.odb
	mkdir -p $(BAD_DIR)
	grep -v 'east_out$$' constraints/common.sdc > $(BAD_DIR)/common.sdc
	echo 'set_input_delay 1.0 -clock clk_core [get_ports no_such_port]' >> $(BAD_DIR)/common.sdc
	sed 's|constraints/common.sdc|$(BAD_DIR)/common.sdc|' constraints/func_mode.sdc > $(BAD_DIR)/func_mode.sdc
	sed 's|constraints/func_mode.sdc|$(BAD_DIR)/func_mode.sdc|' constraints/func.sdc > $(BAD_DIR)/func.sdc
	if CHECK_STAGE=7_scan_stitch CHECK_SDC=$(BAD_DIR)/func.sdc $(PNR_RUN) flow/ci_checks.tcl > $(BAD_DIR)/ci_checks.log 2>&1; then \
		echo "test-ci-checks: FAIL, broken constraints passed"; exit 1; fi
	grep -q 'ci_checks: check_setup' $(BAD_DIR)/ci_checks.log || { echo "test-ci-checks: FAIL, no unconstrained endpoint reported"; exit 1; }
	grep -q 'ci_checks: constraints' $(BAD_DIR)/ci_checks.log || { echo "test-ci-checks: FAIL, the unknown port was not reported"; exit 1; }
	@echo "test-ci-checks: PASS, broken constraints failed as they must"

test-final-checks: $(FLOW_OUT)/final/bsync.gds
	mkdir -p $(BAD_DIR)
	if FINAL_UTIL_MAX=10 CHECK_CORNER=slow $(PNR_RUN) flow/final_checks.tcl > $(BAD_DIR)/final_checks.log 2>&1; then \
		echo "test-final-checks: FAIL, a 10% utilization bound passed"; exit 1; fi
	grep -q 'utilization .* over 10%' $(BAD_DIR)/final_checks.log || { echo "test-final-checks: FAIL, no utilization failure reported"; exit 1; }
	@echo "test-final-checks: PASS, a bound that the layout breaks failed as it must"
