# CHECKS OF THE CHECKS
# The flow's own checks must fail on a bad input. Each target builds a broken
# input from the committed one and expects the check to fail with its own
# message: constraints without the east output delays and with a port that
# does not exist, a final utilization bound that the layout cannot meet, and
# exceptions and a renamed pattern on the single-cycle loops.
BAD_DIR := $(FLOW_OUT)/bad_inputs

.PHONY: test-ci-checks test-final-checks test-loop-checks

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
	if FINAL_UTIL_MAX=10 CHECK_CORNER=slow CHECK_REPORT=$(BAD_DIR)/final_checks.rpt $(PNR_RUN) flow/final_checks.tcl \
		> $(BAD_DIR)/final_checks.log 2>&1; then \
		echo "test-final-checks: FAIL, a 10% utilization bound passed"; exit 1; fi
	grep -q 'utilization .* over 10%' $(BAD_DIR)/final_checks.log || { echo "test-final-checks: FAIL, no utilization failure reported"; exit 1; }
	@echo "test-final-checks: PASS, a bound that the layout breaks failed as it must"

# LOOPS
# Each case must fail with a message that names its loop: a false path from
# one NCO phase bit, a multicycle on a correlator sum with its hold check put
# back, and the list of loops with one pattern renamed, in the final checks,
# and a max delay of two periods on another sum in the 142 MHz timing.
LOOP_BAD_DIR = $(BAD_DIR)/loops
LOOP_RENAMED = $(shell sed -n '/^set loop_registers {/,/^}/s/^ \+//p' flow/loop_slack.tcl | sed 's/sum_r2_q/sum_r2_reg/')
loop_final_checks = CHECK_CORNER=slow CHECK_REPORT=$(LOOP_BAD_DIR)/$(1).rpt $(PNR_RUN) flow/final_checks.tcl

# $(1) the case, $(2) its check, $(3) the loop that the failure must name.
define loop_refused
	if $(2) > $(LOOP_BAD_DIR)/$(1).log 2>&1; then echo "test-loop-checks: FAIL, $(1) passed"; exit 1; fi
	grep -q "FAIL loop $(3):" $(LOOP_BAD_DIR)/$(1).log \
		|| { echo "test-loop-checks: FAIL, $(1) failed without naming $(3)"; tail -5 $(LOOP_BAD_DIR)/$(1).log; exit 1; }
	@echo "test-loop-checks: $(1) refused: $$(grep -m1 "FAIL loop $(3):" $(LOOP_BAD_DIR)/$(1).log | cut -c1-160)"
endef

test-loop-checks: $(FLOW_OUT)/final/bsync.gds
	rm -rf $(LOOP_BAD_DIR) && mkdir -p $(LOOP_BAD_DIR)
	{ cat $(FLOW_SDC); echo 'set_false_path -from [get_cells {u_nco.phase_q[5]*}]'; } > $(LOOP_BAD_DIR)/func_false_path.sdc
	{ cat $(FLOW_SDC); \
		echo 'set_multicycle_path 2 -setup -from [get_cells u_corr.sum_r1_q*] -to [get_cells u_corr.sum_r1_q*]'; \
		echo 'set_multicycle_path 1 -hold -from [get_cells u_corr.sum_r1_q*] -to [get_cells u_corr.sum_r1_q*]'; } \
		> $(LOOP_BAD_DIR)/func_multicycle.sdc
	{ cat constraints/func_7p04.sdc; \
		echo 'set_max_delay 14.08 -from [get_cells u_corr.sum_p_im_q*] -to [get_cells u_corr.sum_p_im_q*]'; } \
		> $(LOOP_BAD_DIR)/func_7p04_max_delay.sdc
	$(call loop_refused,func_false_path,FLOW_SDC=$(LOOP_BAD_DIR)/func_false_path.sdc $(call loop_final_checks,func_false_path),nco_phase)
	$(call loop_refused,func_multicycle,FLOW_SDC=$(LOOP_BAD_DIR)/func_multicycle.sdc $(call loop_final_checks,func_multicycle),corr_sum_r1)
	$(call loop_refused,renamed,LOOP_REGISTERS='$(LOOP_RENAMED)' $(call loop_final_checks,renamed),corr_sum_r2)
	$(call loop_refused,func_7p04_max_delay,GRADE_CORNER=slow GRADE_SDC=$(LOOP_BAD_DIR)/func_7p04_max_delay.sdc \
		GRADE_PERIOD_NS=$(GRADE_PERIOD_NS) GRADE_SDC_OUT=$(LOOP_BAD_DIR)/bsync_7p04.sdc \
		GRADE_REPORT=$(LOOP_BAD_DIR)/timing_7p04.rpt $(PNR_RUN) flow/grade_timing.tcl,corr_sum_p_im)
	@echo "test-loop-checks: PASS, every loop case failed with its loop named"
