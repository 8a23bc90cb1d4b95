# SIGN-OFF
# One layout serves two speed grades, each with a configuration of its own:
# bsync at 160 MHz and bsync_142 at 142 MHz.
SIGNOFF_CONFIG := signoff/bsync.toml
SIGNOFF_GRADE_CONFIG := signoff/bsync_142.toml
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG) $(SIGNOFF_GRADE_CONFIG)
SIGNOFF_JOBS ?= 7

.PHONY: signoff-lock signoff-early signoff-runs design-grade check-design-grade

signoff-lock:
	signoff lock

# The early run judges constraints on the placed DEF that CI builds.
signoff-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/7_scan_stitch.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# BOTH GRADES
# The two runs go side by side, each with its own log and folder under
# build/signoff. With --record they go one after the other, because both
# write runs/signoff.csv.
SIGNOFF_LOGS := build/signoff_logs
signoff_serial = $(findstring --record,$(SIGNOFF_ARGS))

signoff-runs:
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; pids=""; \
	for config in $(SIGNOFF_CONFIGS); do \
		name=$$(basename $$config .toml); \
		signoff run $$config -D flow=$(FLOW_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$$name.log 2>&1 & \
		pid=$$!; \
		if [ -n "$(signoff_serial)" ]; then wait $$pid || status=1; else pids="$$pids $$pid"; fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do \
		name=$$(basename $$config .toml); \
		grep -E "^(PASS|FAIL|N/A|OPEN) |^ +note:|^SIGNOFF" $(SIGNOFF_LOGS)/$$name.log | sed "s/^/$$name: /"; \
		tail -1 $(SIGNOFF_LOGS)/$$name.log | grep -q "^SIGNOFF PASS" || status=1; \
	done; \
	exit $$status

# GRADE DESIGN FILE
# design_142.json is design.json with clk_core at 7.04 ns and the 142 MHz
# constraints. It is written by design-grade and committed, and CI checks
# that it is current.
DESIGN_GRADE = python3 scripts/design_grade.py --design design.json --clock clk_core --period 7.04 \
	--sdc constraints/func_7p04.sdc

design-grade:
	$(DESIGN_GRADE) --out design_142.json

check-design-grade:
	@mkdir -p build
	$(DESIGN_GRADE) --out build/design_142.json
	cmp design_142.json build/design_142.json || { echo "check-design-grade: design_142.json is not design.json at 7.04 ns, run make design-grade"; exit 1; }
	@echo "check-design-grade: design_142.json is current"
