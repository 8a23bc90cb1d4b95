POWER_DIR := build/power

# SIGN-OFF TABLE
# The power table and final netlist of a sign-off run, this tree's own
# unless POWER_FROM names another.
POWER_FROM ?= build/signoff/bsync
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

# STAGE POWER
# Sign-off's power check runs only on a final layout. For any stage the bench
# runs the workload on the stage's netlist with zero-delay models written from
# the Liberty functions, and each net's toggles and duty go on its driver. On
# the 1.1 layout this came within 0.5% of sign-off's total. ACTIVITY=rtl puts
# the RTL run's toggles on the register, macro and gate outputs alone and
# propagates them, which is quicker and came to twice sign-off's total. The
# stage must have been built; this target starts none.
.PHONY: power-stage gate-activity

STAGE ?= final
ACTIVITY ?= gate
POWER_FINAL ?= $(FLOW_OUT)/final
POWER_NAME = $(STAGE)$(if $(filter rtl,$(ACTIVITY)),_rtl)
GATE_DIR = $(ACTIVITY_DIR)/gate_$(STAGE)
GATE_MODELS = $(filter-out %/sg13g2_udp.v %/sg13g2_stdcell.v,$(KIT_MODELS))
GATE_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
stage_netlist = $(if $(filter synth,$(1)),$(FLOW_OUT)/synth/bsync.v,$(if $(filter place,$(1)),$(FLOW_OUT)/8_detail_place.v,$(if $(filter final,$(1)),$(POWER_FINAL)/bsync.v)))
stage_input = $(if $(filter synth,$(1)),$(FLOW_OUT)/synth/bsync.v,$(if $(filter place,$(1)),$(FLOW_OUT)/8_detail_place.def,$(if $(filter final,$(1)),$(POWER_FINAL)/bsync.def)))
STAGE_NETLIST = $(call stage_netlist,$(STAGE))

# The design's own nets, those with a leading underscore too, are traced to
# a SAIF file over the whole run by a module bound into the bench, which must
# pass on the netlist. The run is redone when the netlist differs from the
# one its counts came from. The netlist is built by GATE_VERILATE, which
# tools/sim.mk sets: Verilator 5.046 stops on the gated netlists of release
# 1.2 with an internal error in its localize pass.
gate-activity:
	rm -f $(GATE_DIR)/netlist.sha && mkdir -p $(GATE_DIR)
	python3 scripts/cell_models.py --liberty $(GATE_LIBERTY) --netlist $(STAGE_NETLIST) \
	  $(addprefix --skip ,$(SRAM_MASTERS)) --out $(GATE_DIR)/cells.v
	printf '%s\n' 'module saif_dump;' '  initial begin' '    $$dumpfile("$(GATE_DIR)/nets.saif");' \
	  '    $$dumpvars(1, bsync_tb.dut);' '  end' 'endmodule' 'bind bsync_tb saif_dump u_saif_dump ();' > $(GATE_DIR)/saif_dump.sv
	$(GATE_VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --trace-saif --trace-underscore \
	  --top-module bsync_tb --build-jobs $(BENCH_JOBS) -Mdir $(GATE_DIR)/obj -o bsync_tb \
	  $(GATE_MODELS) $(GATE_DIR)/cells.v $(STAGE_NETLIST) $(BENCH_FILES) $(GATE_DIR)/saif_dump.sv \
	  > $(GATE_DIR)/build.log 2>&1 || { tail -20 $(GATE_DIR)/build.log; exit 1; }
	rm -f $(GATE_DIR)/nets.saif
	$(GATE_DIR)/obj/bsync_tb +test=workload +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(GATE_DIR)/workload.log 2>&1
	grep -qx "BENCH PASS" $(GATE_DIR)/workload.log || { tail -5 $(GATE_DIR)/workload.log; exit 1; }
	python3 scripts/net_toggles.py --saif $(GATE_DIR)/nets.saif --clock clk_core --clock clk_fab --out $(GATE_DIR)/nets.tsv
	sha256sum < $(STAGE_NETLIST) > $(GATE_DIR)/netlist.sha

# The layout tool gives a register's clock pin half the internal power that
# OpenROAD and sign-off give, so OpenROAD reports stage power.
STAGE_POWER_RUN := openroad -exit -no_splash -threads 4

power-stage: $(if $(filter rtl,$(ACTIVITY)),$(ACTIVITY_TOGGLES))
	@[ -n "$(call stage_input,$(STAGE))" ] || { echo "power-stage: STAGE must be synth, place or final"; exit 1; }
	@[ -n "$(filter gate rtl,$(ACTIVITY))" ] || { echo "power-stage: ACTIVITY must be gate or rtl"; exit 1; }
	@for file in $(call stage_input,$(STAGE)) $(STAGE_NETLIST); do \
	  [ -f $$file ] || { echo "power-stage: no $$file"; exit 1; }; done
	$(if $(filter gate,$(ACTIVITY)),sha256sum < $(STAGE_NETLIST) | cmp -s - $(GATE_DIR)/netlist.sha \
	  || $(MAKE) --no-print-directory gate-activity STAGE=$(STAGE) POWER_FINAL=$(POWER_FINAL))
	mkdir -p $(POWER_DIR)
	POWER_STAGE=$(STAGE) POWER_FINAL=$(POWER_FINAL) POWER_ACTIVITY=$(ACTIVITY) POWER_OUT=$(POWER_DIR) POWER_NAME=$(POWER_NAME) \
	  POWER_TOGGLES=$(if $(filter gate,$(ACTIVITY)),$(GATE_DIR)/nets.tsv,$(ACTIVITY_TOGGLES)) \
	  $(STAGE_POWER_RUN) flow/stage_power.tcl > $(POWER_DIR)/$(POWER_NAME).log 2>&1 || { tail -20 $(POWER_DIR)/$(POWER_NAME).log; exit 1; }
	grep "^stage_power:" $(POWER_DIR)/$(POWER_NAME).log
	python3 scripts/power_units.py --power $(POWER_DIR)/$(POWER_NAME).tsv --netlist $(POWER_DIR)/$(POWER_NAME).v \
	  --csv $(POWER_DIR)/$(POWER_NAME).csv --table $(POWER_DIR)/$(POWER_NAME).txt > /dev/null
	tail -n +3 $(POWER_DIR)/$(POWER_NAME).txt

# POWER AT 142 MHZ
# The layout serves both speed grades, and sign-off's bsync_142 gives the
# power of the slower one. This script's figure, from the same final layout
# with the workload simulated and clk_core timed at 7.04 ns, is kept as a
# cross-check against the same limit.
GRADE_PERIOD_NS := 7.04
GRADE_SDC := constraints/func_7p04.sdc
GRADE_LIMIT_MW ?= 84.6
GRADE_DIR := build/power_grade
GRADE_LOG = $(GRADE_DIR)/final.log
.PHONY: power-grade test-power-grade
power-grade:
	mkdir -p $(GRADE_DIR)
	grep -qx "set core_period $(GRADE_PERIOD_NS)" $(GRADE_SDC) || { echo "power-grade: $(GRADE_SDC) does not set core_period $(GRADE_PERIOD_NS)"; exit 1; }
	$(MAKE) --no-print-directory power-stage STAGE=final ACTIVITY=gate BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) \
	  FLOW_SDC=$(GRADE_SDC) ACTIVITY_DIR=$(GRADE_DIR)/activity POWER_DIR=$(GRADE_DIR)
	@$(call grade_verdict,$(GRADE_LOG),$(GRADE_LIMIT_MW))

grade_verdict = awk -v limit=$(2) '/^stage_power: final total/ { total = $$4; found = 1 } \
	END { if (!found) { print "power-grade: FAIL, no total in $(1)"; exit 1 } \
	  verdict = total <= limit ? "PASS" : "FAIL"; \
	  printf "power-grade: %s %.2f mW at $(GRADE_PERIOD_NS) ns against %.1f mW\n", verdict, total, limit; exit verdict != "PASS" }' $(1)

# The verdict must fail on a limit below the figure and on a log without it.
test-power-grade:
	@[ -f $(GRADE_LOG) ] || { echo "test-power-grade: no $(GRADE_LOG), run make power-grade"; exit 1; }
	@! $(call grade_verdict,$(GRADE_LOG),1.0) || { echo "test-power-grade: FAIL, 1 mW passed"; exit 1; }
	@grep -v "^stage_power: final total" $(GRADE_LOG) > $(GRADE_DIR)/cut.log
	@! $(call grade_verdict,$(GRADE_DIR)/cut.log,$(GRADE_LIMIT_MW)) || { echo "test-power-grade: FAIL, a log without its total passed"; exit 1; }
	@echo "test-power-grade: PASS, the low limit and the cut log failed as they must"
