# RELEASE 1.6 SOURCES
# Release 1.6's RTL is taken from the history, as release.mk takes 1.3's, with
# the window start after a miss of release 1.8 (burst control and NCO), and a
# copy with each module renamed release_NAME is made beside it. Release 1.6
# opened that window late when a found burst still waited for its load, and
# the random traffic meets that case.
RELEASE_1_6 := bb47ae2
RELEASE_1_6_PATCH := tests/lockstep/window_after_miss.patch
LOCKSTEP_DIR := build/lockstep
RELEASE_1_6_DIR := $(LOCKSTEP_DIR)/release_1_6
design_files = $(addprefix $(1)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))'))

$(RELEASE_1_6_DIR)/renamed.txt: scripts/prefix_modules.py $(RELEASE_1_6_PATCH)
	rm -rf $(RELEASE_1_6_DIR) && mkdir -p $(RELEASE_1_6_DIR)/src
	git archive $(RELEASE_1_6) rtl design.json | tar -x -C $(RELEASE_1_6_DIR)/src
	patch -s -p1 -d $(RELEASE_1_6_DIR)/src < $(RELEASE_1_6_PATCH)
	python3 -c 'import json; print("\n".join(json.load(open("$(RELEASE_1_6_DIR)/src/design.json"))["files"]))' \
	  | sed 's|^|$(RELEASE_1_6_DIR)/src/|' > $(RELEASE_1_6_DIR)/sources.txt
	python3 scripts/prefix_modules.py --prefix release_ --out $(RELEASE_1_6_DIR)/renamed $$(cat $(RELEASE_1_6_DIR)/sources.txt)
	ls $(RELEASE_1_6_DIR)/renamed/*.sv > $@

# LOCKSTEP
# The stand-in top runs release 1.6 and the working copy, renamed working_NAME,
# side by side on shared kit models and compares every output port at every
# edge of its clock. LOCKSTEP_ROOT may name another copy of the sources, and
# LOCKSTEP_OUT the folder of its runs.
LOCKSTEP_ROOT ?= .
LOCKSTEP_OUT ?= $(LOCKSTEP_DIR)/run
LOCKSTEP_JOBS ?= $(BENCH_JOBS)
LOCKSTEP_CYCLES ?= 250000
LOCKSTEP_PHASES ?= 0 1 2 3 4 5 6 7
LOCKSTEP_FILES := tests/lockstep/bsync_lockstep.sv
LOCKSTEP_TB := tests/lockstep/lockstep_tb.sv
LOCKSTEP_BIN := $(LOCKSTEP_OUT)/obj/bsync_tb
LOCKSTEP_SOURCES = $(KIT_MODELS) $$(cat $(RELEASE_1_6_DIR)/renamed.txt $(LOCKSTEP_OUT)/renamed.txt) $(LOCKSTEP_FILES)

# Every case of the bench in both simulators but reset_core and reset_both,
# the workload again at the 142 MHz grade, and at each grade random traffic
# with no reset after the first, once for each phase of clk_fab. A run named
# 160_p3 takes phase 3 at 6.25 ns. From release 1.8 a reset reaches the other
# domain's north logic two of its edges late, so a reset that meets a
# request, a packet or a report changes what the ports show after it, and
# reset_core, the random resets and the reset sweep differ from 1.6 by
# design; reset_both stops both clocks through a pulse, which leaves the
# logic ahead of the SRAMs uncleared (interface, Resets). The reset edge
# testbench and the bench's reset cases check them instead.
lockstep_grades = $(foreach grade,160 142,$(addprefix $(1)/$(grade)_p,$(LOCKSTEP_PHASES)))
LOCKSTEP_CASES := $(filter-out reset_core reset_both,$(BENCH_TESTS))
LOCKSTEP_RUNS := $(addprefix verilator/,$(LOCKSTEP_CASES) workload_7p04) \
                 $(addprefix four_state/,$(LOCKSTEP_CASES) workload_7p04) \
                 $(call lockstep_grades,random)

.PHONY: lockstep lockstep-build lockstep-runs test-lockstep

$(LOCKSTEP_OUT)/renamed.txt: $(LOCKSTEP_ROOT)/design.json $(call design_files,$(LOCKSTEP_ROOT)) scripts/prefix_modules.py
	rm -rf $(LOCKSTEP_OUT)/renamed && mkdir -p $(@D)
	python3 scripts/prefix_modules.py --prefix working_ --out $(LOCKSTEP_OUT)/renamed $(call design_files,$(LOCKSTEP_ROOT))
	ls $(LOCKSTEP_OUT)/renamed/*.sv > $@

$(LOCKSTEP_BIN): $(RELEASE_1_6_DIR)/renamed.txt $(LOCKSTEP_OUT)/renamed.txt $(LOCKSTEP_FILES) $(BENCH_FILES)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module bsync_tb --build-jobs $(LOCKSTEP_JOBS) -Mdir $(LOCKSTEP_OUT)/obj -o bsync_tb \
	  $(LOCKSTEP_SOURCES) $(BENCH_FILES) > $(LOCKSTEP_OUT)/build.log 2>&1 \
	  || { tail -40 $(LOCKSTEP_OUT)/build.log; exit 1; }

lockstep-build: $(LOCKSTEP_BIN)

# Each run leaves its log and a status file with exit code and milliseconds.
# The seeds are 1 to 8 at 160 MHz and 9 to 16 at 142 MHz.
lockstep_period = $(if $(filter %_7p04 142_%,$(notdir $(1))),7.04,$(BENCH_PERIOD_NS))
lockstep_phase = $(lastword $(subst _p, ,$(1)))
lockstep_seed = $$(( $(call lockstep_phase,$(1)) + $(if $(filter 142_%,$(notdir $(1))),9,1) ))
define lockstep_run
	@mkdir -p $(@D)
	@start=$$(date +%s%N); $(1) > $(@:.status=.log) 2>&1; status=$$?; \
	  echo "$$status $$(( ($$(date +%s%N) - start) / 1000000 ))" > $@
endef

$(LOCKSTEP_OUT)/verilator/%.status: $(LOCKSTEP_BIN) FORCE
	$(call lockstep_run,$(LOCKSTEP_BIN) +test=$(patsubst %_7p04,%,$*) +seed=$(BENCH_SEED) \
	  +period_ns=$(call lockstep_period,$*))

$(LOCKSTEP_OUT)/four_state/%.status: $(RELEASE_1_6_DIR)/renamed.txt $(LOCKSTEP_OUT)/renamed.txt FORCE
	$(call lockstep_run,$(FOUR_STATE_SIM) -DFUNCTIONAL --top bsync_tb $(LOCKSTEP_SOURCES) $(BENCH_FILES) \
	  +test=$(patsubst %_7p04,%,$*) +seed=$(BENCH_SEED) +period_ns=$(call lockstep_period,$*))

$(LOCKSTEP_OUT)/random/%.status: $(RELEASE_1_6_DIR)/renamed.txt $(LOCKSTEP_OUT)/renamed.txt $(LOCKSTEP_TB) FORCE
	$(call lockstep_run,$(FOUR_STATE_SIM) -DFUNCTIONAL --top lockstep_tb $(LOCKSTEP_SOURCES) $(LOCKSTEP_TB) \
	  +seed=$(call lockstep_seed,$*) +phase=$(call lockstep_phase,$*) +cycles=$(LOCKSTEP_CYCLES) \
	  +period_ns=$(call lockstep_period,$*) +no_resets)

$(LOCKSTEP_OUT)/sweep/%.status: $(RELEASE_1_6_DIR)/renamed.txt $(LOCKSTEP_OUT)/renamed.txt $(LOCKSTEP_TB) FORCE
	$(call lockstep_run,$(FOUR_STATE_SIM) -DFUNCTIONAL --top lockstep_tb $(LOCKSTEP_SOURCES) $(LOCKSTEP_TB) \
	  +sweep +seed=$(call lockstep_seed,$*) +phase=$(call lockstep_phase,$*) +period_ns=$(call lockstep_period,$*))

lockstep-runs: $(addprefix $(LOCKSTEP_OUT)/,$(addsuffix .status,$(LOCKSTEP_RUNS)))

# The build runs alone, then the runs side by side.
lockstep: $(RELEASE_1_6_DIR)/renamed.txt $(LOCKSTEP_OUT)/renamed.txt
	$(MAKE) --no-print-directory lockstep-build LOCKSTEP_ROOT=$(LOCKSTEP_ROOT) LOCKSTEP_OUT=$(LOCKSTEP_OUT)
	rm -rf $(addprefix $(LOCKSTEP_OUT)/,verilator four_state random sweep)
	$(MAKE) --no-print-directory -j $(LOCKSTEP_JOBS) lockstep-runs LOCKSTEP_ROOT=$(LOCKSTEP_ROOT) LOCKSTEP_OUT=$(LOCKSTEP_OUT)
	python3 scripts/lockstep_results.py $(addprefix $(LOCKSTEP_OUT)/,$(LOCKSTEP_RUNS))

# CHANGED COPY
# The seed output register of this copy keeps its data when no beat follows.
# Every run that fails must name eq_seed_data as its first difference.
LOCKSTEP_FAULT := tests/lockstep/seed_data_hold.patch
LOCKSTEP_FAULT_DIR := $(LOCKSTEP_DIR)/fault

test-lockstep: $(RELEASE_1_6_DIR)/renamed.txt
	rm -rf $(LOCKSTEP_FAULT_DIR) && mkdir -p $(LOCKSTEP_FAULT_DIR)/src
	cp --parents design.json $(BENCH_RTL) $(LOCKSTEP_FAULT_DIR)/src/
	patch -s -p1 -d $(LOCKSTEP_FAULT_DIR)/src < $(LOCKSTEP_FAULT)
	if $(MAKE) --no-print-directory lockstep LOCKSTEP_ROOT=$(LOCKSTEP_FAULT_DIR)/src \
	    LOCKSTEP_OUT=$(LOCKSTEP_FAULT_DIR)/run > $(LOCKSTEP_FAULT_DIR)/lockstep.log 2>&1; then \
	  tail -5 $(LOCKSTEP_FAULT_DIR)/lockstep.log; echo "test-lockstep: FAIL, the changed copy passed"; exit 1; fi
	python3 scripts/lockstep_results.py --port eq_seed_data $(addprefix $(LOCKSTEP_FAULT_DIR)/run/,$(LOCKSTEP_RUNS))
	@echo "test-lockstep: PASS, the changed copy fails at eq_seed_data"

# RULE CHECKS
# Each interface rule that the stand-in checks in place of a difference is
# shown refusing a changed copy. tests/lockstep/rules_tb.sv brings the
# working copy to the rule, where the run must pass, and then the changed
# copy, where the rule must stop the run and name its section. The settings
# rule binds the MAC, so its changed copy is the stimulus (+breach).
LOCKSTEP_RULES_TB := tests/lockstep/rules_tb.sv
LOCKSTEP_RULES_DIR := $(LOCKSTEP_DIR)/rules
LOCKSTEP_RULES := counter seed settings
rule_patch_counter := tests/lockstep/missed_fab_reset.patch
rule_patch_seed := tests/lockstep/seed_read_swap.patch
rule_section_counter := Event counter clears
rule_section_seed := Seed banks
rule_section_settings := Detector and matched-filter settings
rule_refusal_counter := refused: off by
rule_refusal_seed := is not a value of the writes that met
rule_refusal_settings := while a burst is scheduled
rule_changed = $(if $(rule_patch_$(1)),$(LOCKSTEP_DIR)/rules_changed/$(1)/renamed.txt,$(LOCKSTEP_OUT)/renamed.txt)

.PHONY: test-lockstep-rules

$(LOCKSTEP_DIR)/rules_changed/%/renamed.txt: $(LOCKSTEP_ROOT)/design.json $(call design_files,$(LOCKSTEP_ROOT)) scripts/prefix_modules.py tests/lockstep/*.patch
	rm -rf $(@D) && mkdir -p $(@D)/src
	cp --parents design.json $(BENCH_RTL) $(@D)/src/
	patch -s -p1 -d $(@D)/src < $(rule_patch_$*)
	python3 scripts/prefix_modules.py --prefix working_ --out $(@D)/renamed $(addprefix $(@D)/src/,$(BENCH_RTL))
	ls $(@D)/renamed/*.sv > $@

# rules_run(run,working copy's renamed.txt,plusargs)
define rules_run
	@mkdir -p $(LOCKSTEP_RULES_DIR)
	@start=$$(date +%s%N); \
	  $(FOUR_STATE_SIM) -DFUNCTIONAL --top rules_tb $(KIT_MODELS) $$(cat $(RELEASE_1_6_DIR)/renamed.txt $(2)) \
	    $(LOCKSTEP_FILES) $(LOCKSTEP_RULES_TB) $(3) > $(LOCKSTEP_RULES_DIR)/$(1).log 2>&1; status=$$?; \
	  echo "$$status $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(LOCKSTEP_RULES_DIR)/$(1).status

endef

test-lockstep-rules: $(RELEASE_1_6_DIR)/renamed.txt $(LOCKSTEP_OUT)/renamed.txt $(foreach rule,$(LOCKSTEP_RULES),$(call rule_changed,$(rule)))
	rm -rf $(LOCKSTEP_RULES_DIR)
	$(foreach rule,$(LOCKSTEP_RULES),$(call rules_run,$(rule),$(LOCKSTEP_OUT)/renamed.txt,+scenario=$(rule)))
	$(foreach rule,$(LOCKSTEP_RULES),$(call rules_run,$(rule)_changed,$(call rule_changed,$(rule)),+scenario=$(rule) $(if $(rule_patch_$(rule)),,+breach)))
	@status=0; \
	python3 scripts/lockstep_results.py $(addprefix $(LOCKSTEP_RULES_DIR)/,$(LOCKSTEP_RULES)) || status=1; \
	$(foreach rule,$(LOCKSTEP_RULES),python3 scripts/lockstep_results.py --section "$(rule_section_$(rule))" \
	  --refusal "$(rule_refusal_$(rule))" $(LOCKSTEP_RULES_DIR)/$(rule)_changed || status=1;) \
	if [ $$status -ne 0 ]; then echo "test-lockstep-rules: FAIL"; exit 1; fi
	@echo "test-lockstep-rules: PASS, each rule passes the working copy and refuses its changed copy"

# UNIT PROOFS
# Each unit in UNITS_KEPT, or else every unit that bsync instantiates but
# those of UNITS_REPLACED, is proved equal to its release 1.6 module on its
# own, with the parameters that bsync gives it. Most units that release 1.7
# changes are left to the lockstep: the estimator differs at its own ports
# where a maximum is superseded (make equiv-cordic proves it by cycle), and
# registers that lost their own enable take new data on the gate's opening
# during reset, which this proof compares although the reset holds the
# flops. The report queue is proved all the same. The context gained its
# SRAM hold with the reset edges and the reset synchronizer an output ahead
# of its scan bypass, and reset_cross_sync and reset_edge have no release
# 1.6 module. The changed copy is an unchanged unit with a wrong arctangent.
UNITS_KEPT ?=
UNITS_REPLACED := cfo_est burst_ctrl cdc_fifo cfg_regs mac_if nco seeds ctx reset_sync reset_cross_sync reset_edge
UNITS_DIR := $(LOCKSTEP_DIR)/units
UNIT_FAULT := derot
UNIT_FAULT_PATCH := tests/lockstep/derot_atan.patch
UNIT_FAULT_PORT := fft_i

.PHONY: equiv-units test-equiv-units

# unit_proof(unit,folder,sources under test)
define unit_proof
	mkdir -p $(2) && \
	python3 scripts/unit_interface.py --top $(DESIGN_TOP) --unit $(1) $$(cat $(RELEASE_1_6_DIR)/sources.txt) \
	  > $(2)/release.interface && \
	python3 scripts/unit_interface.py --top $(DESIGN_TOP) --unit $(1) $(3) > $(2)/working.interface && \
	$(call run_unit_equiv,$(1),$(2)/proof,$(2)/release.interface,$$(cat $(RELEASE_1_6_DIR)/sources.txt),$(2)/working.interface,$(3))
endef

equiv-units: $(RELEASE_1_6_DIR)/renamed.txt
	@units="$(or $(UNITS_KEPT),$$(python3 scripts/unit_interface.py --top $(DESIGN_TOP) $(BENCH_RTL) | tr ' ' '\n' | grep -vxF $(addprefix -e ,$(UNITS_REPLACED)) | tr '\n' ' '))"; \
	pass=0; fail=0; \
	for unit in $$units; do \
	  start=$$(date +%s); \
	  verdict=$$( ( $(call unit_proof,$$unit,$(UNITS_DIR)/$$unit,$(BENCH_RTL)) ) 2>&1 ); status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ]; then pass=$$((pass + 1)); result=PASS; else fail=$$((fail + 1)); result=FAIL; fi; \
	  printf '%-12s %s %4d s  %s\n' $$unit $$result $$seconds "$$(echo "$$verdict" | tail -1)"; \
	done; \
	echo "equiv-units: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]

# The changed seed output register must be found different at eq_seed_data,
# not merely left without an answer.
test-equiv-units: $(RELEASE_1_6_DIR)/renamed.txt
	rm -rf $(UNITS_DIR)_bad && mkdir -p $(UNITS_DIR)_bad/src
	cp --parents $(BENCH_RTL) $(UNITS_DIR)_bad/src/
	patch -s -p1 -d $(UNITS_DIR)_bad/src < $(UNIT_FAULT_PATCH)
	if $(call unit_proof,$(UNIT_FAULT),$(UNITS_DIR)_bad/$(UNIT_FAULT),$(addprefix $(UNITS_DIR)_bad/src/,$(BENCH_RTL))); then \
	  echo "test-equiv-units: FAIL, the changed $(UNIT_FAULT) was proved equal"; exit 1; fi
	$(call unit_equiv_differs,$(UNITS_DIR)_bad/$(UNIT_FAULT)/proof,$(UNIT_FAULT_PORT)) \
	  || { echo "test-equiv-units: FAIL, the changed $(UNIT_FAULT) was not found different at $(UNIT_FAULT_PORT)"; exit 1; }
	@echo "test-equiv-units: PASS, the changed $(UNIT_FAULT) differs at $(UNIT_FAULT_PORT)"
