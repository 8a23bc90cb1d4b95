# CLOCK TREE REPORT
# The tree of each clock from its port, level by level, with its sinks, its
# insertion delay and the routing rule of its nets, at each corner.
.PHONY: clock-report
clock-report: $(FLOW_OUT)/final/bsync.gds flow/clock_report.tcl
	for corner in slow fast; do \
		CHECK_CORNER=$$corner $(PNR_RUN) flow/clock_report.tcl > $(FLOW_OUT)/clock_report_$$corner.log 2>&1 \
			|| { tail -5 $(FLOW_OUT)/clock_report_$$corner.log; exit 1; }; \
	done
	grep -h "insertion\|rule" $(FLOW_OUT)/reports/clock_tree_slow.rpt $(FLOW_OUT)/reports/clock_tree_fast.rpt
