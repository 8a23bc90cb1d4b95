# TAP REGISTERS
# The bench at the design default never reaches the high tap registers, so
# the top runs here at the smallest and largest MF_TAPS. Each run passes when
# it exits with 0 and prints TAP REGS PASS and "N passed, 0 failed", in
# Verilator and in the four-state simulator.
TAPS_DIR := build/taps
TAPS_TB := tests/taps/tap_regs_tb.sv
TAPS_WIDTHS := 16 48
TAPS_BUILD_JOBS := 2
TAPS_SEED ?= 1
TAPS_MUTANT := tests/unit/mutants/tap_high_reset.patch
TAPS_MUTANT_DIR := $(TAPS_DIR)/mutant_48

taps_bin = $(TAPS_DIR)/$(1)/obj/tap_regs_tb

.PHONY: tap-regs test-tap-regs

# taps_build(folder,TAPS,RTL files)
define taps_build
	@mkdir -p $(1)
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -GTAPS=$(2) \
	  --top-module tap_regs_tb --build-jobs $(TAPS_BUILD_JOBS) -Mdir $(1)/obj -o tap_regs_tb \
	  $(KIT_MODELS) $(3) $(TAPS_TB) > $(1)/build.log 2>&1 \
	  || { tail -40 $(1)/build.log; exit 1; }
endef

$(call taps_bin,16): $(TAPS_TB) $(BENCH_RTL) mk/taps.mk
	$(call taps_build,$(TAPS_DIR)/16,16,$(BENCH_RTL))

$(call taps_bin,48): $(TAPS_TB) $(BENCH_RTL) mk/taps.mk
	$(call taps_build,$(TAPS_DIR)/48,48,$(BENCH_RTL))

$(call taps_bin,mutant_48): $(TAPS_MUTANT_DIR)/src/rtl/cfg_regs.sv $(TAPS_TB) mk/taps.mk
	$(call taps_build,$(TAPS_MUTANT_DIR),48,$(addprefix $(TAPS_MUTANT_DIR)/src/,$(BENCH_RTL)))

$(TAPS_MUTANT_DIR)/src/rtl/cfg_regs.sv: $(TAPS_MUTANT) $(BENCH_RTL)
	@rm -rf $(TAPS_MUTANT_DIR)/src && mkdir -p $(TAPS_MUTANT_DIR)/src
	@cp --parents $(BENCH_RTL) $(TAPS_MUTANT_DIR)/src/
	@patch -s -p1 -d $(TAPS_MUTANT_DIR)/src < $(TAPS_MUTANT) || { rm -rf $(TAPS_MUTANT_DIR)/src; exit 1; }

# Two builds at a time of two jobs each. The lock keeps the builds of both
# targets apart when they are asked for in one parallel make.
taps_make = mkdir -p $(TAPS_DIR) && flock $(TAPS_DIR)/build.lock \
	  $(MAKE) -s --no-print-directory -j 2 $(foreach folder,$(1),$(call taps_bin,$(folder)))

# taps_run(folder,log): prints the run's own two result lines and sets
# result to pass, fail or none.
define taps_run
	start=$$(date +%s%N); \
	$(call taps_bin,$(1)) +seed=$(TAPS_SEED) > $(TAPS_DIR)/$(1)/$(2) 2>&1; status=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	counts=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TAPS_DIR)/$(1)/$(2) | tail -1); \
	verdict=$$(grep -E '^TAP REGS (PASS|FAIL)$$' $(TAPS_DIR)/$(1)/$(2) | tail -1); \
	printf 'tap-regs %-10s %s, %s, exit %d, %d ms\n' $(1) "$${counts:-no count}" "$${verdict:-no result}" $$status $$ms; \
	case "$$status/$$verdict/$$counts" in \
	  "0/TAP REGS PASS/"*" passed, 0 failed") result=pass ;; \
	  [1-9]*"/TAP REGS FAIL/"*" failed") result=fail ;; \
	  *) result=none ;; \
	esac
endef

# taps_four_state(TAPS,log,RTL files,name): the same run in the four-state
# simulator.
define taps_four_state
	mkdir -p $(TAPS_DIR)/four_state; \
	$(FOUR_STATE_SIM) -DFUNCTIONAL --top tap_regs_tb -GTAPS=$(1) $(KIT_MODELS) $(3) $(TAPS_TB) \
	  +seed=$(TAPS_SEED) > $(TAPS_DIR)/four_state/$(2) 2>&1; status=$$?; \
	counts=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TAPS_DIR)/four_state/$(2) | tail -1); \
	verdict=$$(grep -E '^TAP REGS (PASS|FAIL)$$' $(TAPS_DIR)/four_state/$(2) | tail -1); \
	printf 'tap-regs %-10s %s, %s, exit %d, four-state\n' $(4) "$${counts:-no count}" "$${verdict:-no result}" $$status; \
	case "$$status/$$verdict/$$counts" in \
	  "0/TAP REGS PASS/"*" passed, 0 failed") result=pass ;; \
	  [1-9]*"/TAP REGS FAIL/"*" failed") result=fail ;; \
	  *) result=none ;; \
	esac
endef

tap-regs:
	@$(call taps_make,$(TAPS_WIDTHS)) || { echo "tap-regs: FAIL, build error"; exit 1; }
	@fail=0; \
	for taps in $(TAPS_WIDTHS); do \
	  $(call taps_run,$$taps,run.log); \
	  [ $$result = pass ] || fail=$$((fail + 1)); \
	  $(call taps_four_state,$$taps,run$$taps.log,$(BENCH_RTL),$$taps); \
	  [ $$result = pass ] || fail=$$((fail + 1)); \
	done; \
	if [ $$fail -ne 0 ]; then echo "tap-regs: FAIL, $$fail of $$(( 2 * $(words $(TAPS_WIDTHS)) )) runs"; exit 1; fi; \
	echo "tap-regs: PASS at MF_TAPS $(TAPS_WIDTHS), in Verilator and in the four-state simulator"

# MUTANT
# With the reset condition of the high tap registers inverted, the run at 48
# must fail on a read of a high register, and the same run on the real RTL
# must pass. That run keeps a log of its own, since tap-regs may run beside
# it.
TAPS_HIGH_FAILURE := ^FAIL [^:]*: MF_(SIGN_I|SIGN_Q|ENABLE)_HI read

test-tap-regs:
	@mkdir -p $(TAPS_DIR)
	@$(MAKE) --no-print-directory $(TAPS_MUTANT_DIR)/src/rtl/cfg_regs.sv > $(TAPS_DIR)/mutant_patch.log 2>&1 \
	  || { cat $(TAPS_DIR)/mutant_patch.log; echo "test-tap-regs: FAIL, $(TAPS_MUTANT) does not apply"; exit 1; }
	@$(call taps_make,48 mutant_48) || { echo "test-tap-regs: FAIL, build error"; exit 1; }
	@$(call taps_run,48,test.log); design=$$result; \
	$(call taps_run,mutant_48,run.log); changed=$$result; \
	$(call taps_four_state,48,mutant48.log,$(addprefix $(TAPS_MUTANT_DIR)/src/,$(BENCH_RTL)),mutant_48); four_state=$$result; \
	high=$$(grep -cE '$(TAPS_HIGH_FAILURE)' $(TAPS_MUTANT_DIR)/run.log 2>/dev/null); high=$${high:-0}; \
	high_four_state=$$(grep -cE '$(TAPS_HIGH_FAILURE)' $(TAPS_DIR)/four_state/mutant48.log 2>/dev/null); \
	high_four_state=$${high_four_state:-0}; \
	grep -E '^FAIL ' $(TAPS_MUTANT_DIR)/run.log | head -5; \
	if [ $$design != pass ]; then \
	  echo "test-tap-regs: FAIL, the run at 48 on the real RTL did not pass ($$design)"; exit 1; \
	elif [ $$changed != fail ] || [ $$four_state != fail ]; then \
	  echo "test-tap-regs: FAIL, a run at 48 on the changed RTL did not fail ($$changed, four-state $$four_state)"; exit 1; \
	elif [ $$high -eq 0 ] || [ $$high_four_state -eq 0 ]; then \
	  echo "test-tap-regs: FAIL, the changed RTL failed on no high tap register"; exit 1; \
	fi; \
	echo "test-tap-regs: PASS, the changed RTL fails $$high reads of high tap registers at 48 ($$high_four_state in the four-state simulator), the real RTL passes"
