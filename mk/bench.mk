# BENCH
BENCH_TESTS := workload gaps short_l16 short_l256 fill lchange noise backpressure \
               reset_core reset_fab reset_both regs
BENCH_DIR := build/bench
BENCH_PERIOD_NS ?= 6.25
BENCH_SEED ?= 1
BENCH_JOBS ?= 4

KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS := $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The design's own file list, else every RTL file with packages first.
BENCH_RTL ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null), \
                  $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_FILES := tb/bsync_tb.sv

BENCH_BIN := $(BENCH_DIR)/obj/bsync_tb

# CASES OUTSIDE THE RUN LIST
# The locked bench knows only the runs above, and sign-off takes twelve runs
# at most. These cases therefore run under the settings of fill: the bench
# reads the case from +cases=DIR/fill, so DIR/fill links to the case folder.
BENCH_CASES := miss_wait miss_wait_l16 wb_skid
BENCH_CASE_RUN := fill
BENCH_CASE_LINKS := $(foreach name,$(BENCH_CASES),$(BENCH_DIR)/cases/$(name)/$(BENCH_CASE_RUN))
bench_args = case " $(BENCH_CASES) " in \
	  *" $$t "*) args="+test=$(BENCH_CASE_RUN) +cases=$(BENCH_DIR)/cases/$$t" ;; \
	  *) args="+test=$$t" ;; esac

$(BENCH_DIR)/cases/%/$(BENCH_CASE_RUN):
	@mkdir -p $(@D)
	@ln -sfn $(CURDIR)/tests/cases/$* $@

include tools/sim.mk

.PHONY: bench bench-build bench-cases bench-4state test-bench-cases xcheck

bench-build: $(BENCH_BIN)

# Object folder and RTL files of a bench build.
bench_verilate = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module bsync_tb --build-jobs $(BENCH_JOBS) -Mdir $(1) -o bsync_tb \
	  $(KIT_MODELS) $(2) $(BENCH_FILES)

# Verilator does not relink a binary whose code is unchanged, so the binary
# is touched to stand newer than its inputs.
$(BENCH_BIN): $(BENCH_FILES) $(BENCH_RTL) mk/bench.mk
	mkdir -p $(BENCH_DIR)
	$(call bench_verilate,$(BENCH_DIR)/obj,$(BENCH_RTL)) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }
	@touch $@

# Each run passes when its last line of its own is BENCH PASS.
bench: $(BENCH_BIN) $(BENCH_CASE_LINKS)
	@pass=0; fail=0; total=0; \
	for t in $(BENCH_TESTS) $(BENCH_CASES); do \
	  $(bench_args); \
	  start=$$(date +%s%N); \
	  $(BENCH_BIN) $$args +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$t.log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$((total + ms)); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$t.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$t.log; then \
	    pass=$$((pass + 1)); printf '%-14s PASS %6d ms\n' $$t $$ms; \
	  else \
	    fail=$$((fail + 1)); printf '%-14s FAIL %6d ms  %s\n' $$t $$ms "$$last"; \
	  fi; \
	done; \
	echo "bench time $$total ms"; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# The cases outside the run list alone.
bench-cases:
	$(MAKE) bench BENCH_TESTS=

bench-4state: $(BENCH_CASE_LINKS)
	mkdir -p $(BENCH_DIR)/four_state
	@pass=0; fail=0; \
	for t in $(BENCH_TESTS) $(BENCH_CASES); do \
	  $(bench_args); \
	  $(FOUR_STATE_SIM) -DFUNCTIONAL --top bsync_tb $(KIT_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
	    $$args +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/four_state/$$t.log 2>&1; \
	  status=$$?; \
	  last=$$(tail -1 $(BENCH_DIR)/four_state/$$t.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/four_state/$$t.log; then \
	    pass=$$((pass + 1)); printf '%-14s PASS\n' $$t; \
	  else \
	    fail=$$((fail + 1)); printf '%-14s FAIL  %s\n' $$t "$$last"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# WRITE-BACK SKID CHECK
# A copy of the RTL whose skid entry never loads its data must fail wb_skid
# on the read responses, while the cases pass on the RTL itself.
SKID_PATCH := tests/unit/mutants/wb_skid_data.patch
SKID_DIR := build/bench_mutants/wb_skid_data
SKID_CASE := $(BENCH_DIR)/cases/wb_skid

test-bench-cases: $(SKID_CASE)/$(BENCH_CASE_RUN)
	@rm -rf $(SKID_DIR) && mkdir -p $(SKID_DIR)
	@cp --parents $(BENCH_RTL) $(SKID_DIR)/
	@patch -s -p1 -d $(SKID_DIR) < $(SKID_PATCH) > $(SKID_DIR)/patch.log 2>&1 \
	  || { cat $(SKID_DIR)/patch.log; echo "test-bench-cases: FAIL, $(SKID_PATCH) does not apply"; exit 1; }
	@$(call bench_verilate,$(SKID_DIR)/obj,$(addprefix $(SKID_DIR)/,$(BENCH_RTL))) > $(SKID_DIR)/build.log 2>&1 \
	  || { tail -40 $(SKID_DIR)/build.log; echo "test-bench-cases: FAIL, the changed copy does not build"; exit 1; }
	@$(SKID_DIR)/obj/bsync_tb +test=$(BENCH_CASE_RUN) +cases=$(SKID_CASE) +seed=$(BENCH_SEED) \
	  +period_ns=$(BENCH_PERIOD_NS) > $(SKID_DIR)/wb_skid.log 2>&1; \
	last=$$(grep '^BENCH ' $(SKID_DIR)/wb_skid.log | tail -1); \
	reads=$$(grep -c '^MISMATCH mac_out_data .*: read response at word' $(SKID_DIR)/wb_skid.log); \
	case "$$last" in \
	  "BENCH FAIL"*) ;; \
	  "BENCH PASS") echo "test-bench-cases: FAIL, wb_skid passed on the changed copy"; exit 1 ;; \
	  *) tail -5 $(SKID_DIR)/wb_skid.log; echo "test-bench-cases: FAIL, no BENCH line from the changed copy"; exit 1 ;; \
	esac; \
	if [ "$$reads" -eq 0 ]; then \
	  grep -m 5 '^MISMATCH' $(SKID_DIR)/wb_skid.log; \
	  echo "test-bench-cases: FAIL, the changed copy failed without a read response mismatch"; exit 1; \
	fi; \
	echo "changed copy: $$last, $$reads read response mismatches, first: $$(grep -m 1 '^MISMATCH' $(SKID_DIR)/wb_skid.log)"
	@$(MAKE) --no-print-directory bench-cases || { echo "test-bench-cases: FAIL, the cases fail on the RTL"; exit 1; }
	@echo "test-bench-cases: PASS, wb_skid fails on the read responses of the changed copy and the cases pass on the RTL"

# FOUR-STATE RESET CHECK
# The stand-in top runs twice, once whole and once with mac_in_ready left
# undriven, which the check must catch.
XCHECK_DIR := $(BENCH_DIR)/xcheck
XCHECK_FILES := tests/xcheck_tb.sv
XCHECK_STAND_IN := tests/cases/xcheck/bsync_stand_in.sv

xcheck:
	mkdir -p $(XCHECK_DIR)
	@pass=0; fail=0; \
	for run in design stand_in undriven; do \
	  case $$run in \
	    design)   sources="$(KIT_MODELS) $(BENCH_RTL)"; defines="-DFUNCTIONAL"; expect=pass ;; \
	    stand_in) sources="$(XCHECK_STAND_IN)"; defines=""; expect=pass ;; \
	    undriven) sources="$(XCHECK_STAND_IN)"; defines="-DUNDRIVEN_READY"; expect=fail ;; \
	  esac; \
	  $(FOUR_STATE_SIM) $$defines --top xcheck_tb $$sources $(XCHECK_FILES) > $(XCHECK_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $(XCHECK_DIR)/$$run.log)" = "XCHECK PASS" ]; then seen=pass; \
	  elif [ $$status -ne 0 ] && grep -q 'XCHECK FAIL' $(XCHECK_DIR)/$$run.log; then seen=fail; \
	  else seen=broken; fi; \
	  if [ $$seen = $$expect ]; then \
	    pass=$$((pass + 1)); printf 'xcheck %-9s PASS (%s as expected)\n' $$run $$seen; \
	  else \
	    fail=$$((fail + 1)); printf 'xcheck %-9s FAIL (%s, expected %s)\n' $$run $$seen $$expect; \
	    grep -m 10 'unknown\|rror' $(XCHECK_DIR)/$$run.log; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
