# CLOCK TREE REPORT
# The tree of each clock from its port, level by level, with its sinks, its
# insertion delay and the routing rule of its nets, at each corner. At the
# slow corner it fails where the clk_core tree misses its targets for mean
# insertion, skew and SRAM lead (CLOCK TREE in the settings).
.PHONY: clock-report
clock-report: $(FLOW_OUT)/final/bsync.gds flow/clock_report.tcl
	for corner in slow fast; do \
		CHECK_CORNER=$$corner $(PNR_RUN) flow/clock_report.tcl > $(FLOW_OUT)/clock_report_$$corner.log 2>&1 \
			|| { tail -5 $(FLOW_OUT)/clock_report_$$corner.log; exit 1; }; \
	done
	grep -h "insertion\|rule" $(FLOW_OUT)/reports/clock_tree_slow.rpt $(FLOW_OUT)/reports/clock_tree_fast.rpt

# The targets must fail on limits that the layout cannot meet: a skew bound
# of 10 ps, a mean insertion of 0.5 ns and an SRAM lead of 2 ns.
CLOCK_BAD_DIR := $(FLOW_OUT)/bad_inputs/clock
.PHONY: test-clock-report
test-clock-report: $(FLOW_OUT)/final/bsync.gds flow/clock_report.tcl
	rm -rf $(CLOCK_BAD_DIR) && mkdir -p $(CLOCK_BAD_DIR)
	CHECK_CORNER=slow CLOCK_REPORT_DIR=$(CLOCK_BAD_DIR) CLOCK_SKEW_MAX=0.01 CLOCK_INSERTION_MAX=0.5 SRAM_CLOCK_LEAD=2.0 \
		$(PNR_RUN) flow/clock_report.tcl > $(CLOCK_BAD_DIR)/slow.log 2>&1; \
		status=$$?; grep "FAIL" $(CLOCK_BAD_DIR)/slow.log | head -3; \
		[ $$status -eq 1 ] && grep -q "FAIL clk_core skew" $(CLOCK_BAD_DIR)/slow.log \
		&& grep -q "FAIL clk_core mean insertion" $(CLOCK_BAD_DIR)/slow.log \
		&& grep -q "FAIL u_corr.u_dl2.u_mem/B_CLK only" $(CLOCK_BAD_DIR)/slow.log \
		|| { echo "test-clock-report: FAIL, the tight limits gave exit $$status"; exit 1; }
	@echo "test-clock-report: PASS, the tight skew, insertion and SRAM lead failed as they must"
