POWER_DIR := build/power

# SIGN-OFF TABLE
# The power table and final netlist of a sign-off run, the release 1.1 run
# unless POWER_FROM names another.
POWER_FROM ?= /var/cache/bsync-rel16/signoff/bsync-eco
POWER_TABLE ?= $(POWER_FROM)/power/instances.tsv
POWER_NETLIST ?= $(POWER_FROM)/layout/final.v

.PHONY: power-units test-power-units

# POWER BY UNIT
power-units:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_units.py --power $(POWER_TABLE) --netlist $(POWER_NETLIST) \
	  --csv $(POWER_DIR)/units.csv --table $(POWER_DIR)/units.txt

# The script must refuse a power that is not a number, an instance that the
# netlist lacks and a table that is not there.
POWER_BAD_DIR := $(POWER_DIR)/bad_inputs

test-power-units:
	rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)
	sed '3s/\t[^\t]*$$/\tnan_w/' $(POWER_TABLE) > $(POWER_BAD_DIR)/unparsed.tsv
	awk -F'\t' -v OFS='\t' '$$2 ~ /sdfrbpq/ && !done { $$1 = "u_mfilt.stray_q$$_DFF_PP0_"; done = 1 } { print }' \
	  $(POWER_TABLE) > $(POWER_BAD_DIR)/stray.tsv
	@for case in unparsed stray absent; do \
	  if python3 scripts/power_units.py --power $(POWER_BAD_DIR)/$$case.tsv --netlist $(POWER_NETLIST) \
	      --csv $(POWER_BAD_DIR)/$$case.csv > $(POWER_BAD_DIR)/$$case.log 2>&1; then \
	    echo "test-power-units: FAIL, $$case passed"; exit 1; fi; \
	  echo "test-power-units: $$case refused: $$(grep -m1 ERROR $(POWER_BAD_DIR)/$$case.log)"; \
	done
	@echo "test-power-units: PASS, every damaged input failed as it must"

# WORKLOAD ACTIVITY
# The bench is built as for the bench run, with line and toggle coverage, and
# runs the workload once. Arrays up to 1024 bits keep their toggle counts
# (the FIFO memories hold 528).
ACTIVITY_DIR := build/activity
ACTIVITY_BIN := $(ACTIVITY_DIR)/obj/bsync_tb
ACTIVITY_COVERAGE := $(ACTIVITY_DIR)/coverage.dat
ACTIVITY_TREE := $(ACTIVITY_DIR)/tree/Vbsync.tree.json
ACTIVITY_TOGGLES := $(ACTIVITY_DIR)/toggles.tsv

$(ACTIVITY_BIN): $(BENCH_FILES) $(BENCH_RTL) mk/bench.mk mk/power.mk
	mkdir -p $(ACTIVITY_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --coverage-line --coverage-toggle --coverage-max-width 1024 \
	  --top-module bsync_tb --build-jobs $(BENCH_JOBS) -Mdir $(ACTIVITY_DIR)/obj -o bsync_tb \
	  $(KIT_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(ACTIVITY_DIR)/build.log 2>&1 \
	  || { tail -40 $(ACTIVITY_DIR)/build.log; exit 1; }

$(ACTIVITY_COVERAGE): $(ACTIVITY_BIN)
	rm -f $@
	$(ACTIVITY_BIN) +test=workload +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	  +verilator+coverage+file+$@ > $(ACTIVITY_DIR)/workload.log 2>&1
	grep -qx "BENCH PASS" $(ACTIVITY_DIR)/workload.log || { tail -5 $(ACTIVITY_DIR)/workload.log; rm -f $@; exit 1; }

# The elaborated design, with every generate copy and its source lines.
$(ACTIVITY_TREE): $(BENCH_RTL) mk/power.mk
	rm -rf $(@D) && mkdir -p $(@D)
	verilator --json-only -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module $(DESIGN_TOP) \
	  -Mdir $(@D) $(KIT_MODELS) $(BENCH_RTL) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# REGISTER BANKS
# Flop count and power of each bank come from the sign-off table, the load
# share from the RTL workload run. The same run gives the RTL toggles.
.PHONY: bank-activity

$(ACTIVITY_TOGGLES): $(ACTIVITY_COVERAGE) $(ACTIVITY_TREE) scripts/bank_activity.py
	python3 scripts/bank_activity.py --tree $(ACTIVITY_TREE) --coverage $(ACTIVITY_COVERAGE) --toggles $@ \
	  > $(ACTIVITY_DIR)/toggles.log 2>&1 || { cat $(ACTIVITY_DIR)/toggles.log; rm -f $@; exit 1; }

bank-activity: $(ACTIVITY_COVERAGE) $(ACTIVITY_TREE) scripts/bank_activity.py
	mkdir -p $(POWER_DIR)
	python3 scripts/bank_activity.py --tree $(ACTIVITY_TREE) --coverage $(ACTIVITY_COVERAGE) \
	  --power $(POWER_TABLE) --csv $(POWER_DIR)/banks.csv --table $(POWER_DIR)/banks.txt --rows 40 \
	  > $(POWER_DIR)/banks.log 2>&1 || { cat $(POWER_DIR)/banks.log; exit 1; }
	cat $(POWER_DIR)/banks.txt
