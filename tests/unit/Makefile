# Unit testbenches of the north interface, memories and synchronizers.
# Run from this folder: make (all), make lint, make north SEEDS="1 2 3",
# make four_state for the same benches in the four-state simulator,
# make survivors for the mutants that the north bench must fail on.

ROOT := ../..
BUILD := $(ROOT)/build/unit
SEEDS ?= 1 2 3

KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SIM := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL

include $(ROOT)/tools/sim.mk

FIFO_RTL := $(addprefix $(ROOT)/rtl/,cdc_fifo.sv sync_2ff.sv reset_sync.sv reset_cross_sync.sv reset_edge.sv clock_gate.sv) models/sg13g2_slgcp_1.sv
NORTH_RTL := $(FIFO_RTL) $(addprefix $(ROOT)/rtl/,mac_if.sv skid_buffer.sv egress_buffer.sv \
             packet_parser.sv cfg_regs.sv ctx.sv seeds.sv report.sv \
             sram_sp_64x64.sv sram_sp_256x32.sv) $(SRAM_MODELS)

.PHONY: all lint cdc_fifo north north_taps four_state survivors

all: lint cdc_fifo north north_taps

# LINT OF THE TOP
lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL kit.vlt \
	  -I$(ROOT)/rtl $(ROOT)/rtl/*.sv $(SRAM_MODELS) \
	  $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  -v $(KIT_CELLS)/sg13g2_udp.v -v $(KIT_CELLS)/sg13g2_stdcell.v --top-module bsync

# TESTBENCHES
$(BUILD)/cdc_fifo/tb: cdc_fifo_tb.sv $(FIFO_RTL)
	@mkdir -p $(BUILD)
	$(SIM) --top-module cdc_fifo_tb -Mdir $(BUILD)/cdc_fifo -o tb $^ > $(BUILD)/cdc_fifo.log 2>&1 \
	  || { tail -20 $(BUILD)/cdc_fifo.log; exit 1; }

$(BUILD)/north/tb: north_tb.sv $(NORTH_RTL)
	@mkdir -p $(BUILD)
	$(SIM) --top-module north_tb -Mdir $(BUILD)/north -o tb $^ > $(BUILD)/north.log 2>&1 \
	  || { tail -20 $(BUILD)/north.log; exit 1; }

# The tap registers at both ends of the MF_TAPS range.
$(BUILD)/north_taps%/tb: north_tb.sv $(NORTH_RTL)
	@mkdir -p $(BUILD)
	$(SIM) --top-module north_tb -GMF_TAPS=$* -Mdir $(BUILD)/north_taps$* -o tb $^ > $(BUILD)/north_taps$*.log 2>&1 \
	  || { tail -20 $(BUILD)/north_taps$*.log; exit 1; }

# A run passes when it ends on "N passed, 0 failed".
define run
	@fail=0; for s in $(SEEDS); do \
	  for arg in $(if $(2),$(2),''); do \
	    log=$(BUILD)/$(1)_$$s$$arg.out; \
	    $(BUILD)/$(1)/tb +seed=$$s $$arg > $$log 2>&1; \
	    last=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $$log | tail -1); \
	    echo "$(1) seed $$s $$arg: $${last:-no result}"; \
	    case "$$last" in *" 0 failed") ;; *) fail=1 ;; esac; \
	  done; \
	done; [ $$fail -eq 0 ]
endef

cdc_fifo: $(BUILD)/cdc_fifo/tb
	$(call run,cdc_fifo,+fast_reader +slow_reader)

north: $(BUILD)/north/tb
	$(call run,north)

north_taps: $(BUILD)/north_taps16/tb $(BUILD)/north_taps48/tb
	$(call run,north_taps16)
	$(call run,north_taps48)

# FOUR-STATE RUNS
four_state:
	@mkdir -p $(BUILD)
	@fail=0; for s in $(SEEDS); do \
	  for run in "cdc_fifo_tb cdc_fifo_tb.sv $(FIFO_RTL)" "north_tb north_tb.sv $(NORTH_RTL)"; do \
	    set -- $$run; top=$$1; shift; \
	    log=$(BUILD)/$${top}_four_state_$$s.out; \
	    $(FOUR_STATE_SIM) -DFUNCTIONAL --top $$top $$* +seed=$$s > $$log 2>&1 || fail=1; \
	    last=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $$log | tail -1); \
	    echo "$$top seed $$s four-state: $${last:-no result}"; \
	    case "$$last" in *" 0 failed") ;; *) fail=1 ;; esac; \
	  done; \
	done; [ $$fail -eq 0 ]

# MUTANTS
# Sign-off's mutant draw leaves the first two alive on the top-level bench.
# The clear mutants move the counter clear of release 1.3 from the cycle
# after the write to the cycle after that (late) or into the write cycle
# (early). The skid data mutant never loads the data of the write-back
# skid entry, and the high tap mutant inverts the reset condition of the
# tap registers above tap 31, which exist only at MF_TAPS = 48. Each patch
# is applied to a copy of the RTL, and the north bench, built with the
# mutant's parameters, must fail on it with the check aimed at that mutant.
# A patch that no longer applies, a build error or a run without a result
# fails the target.
SURVIVORS := wb_skid_clock egress_word_wait
CLEAR_MUTANTS := clear_late clear_early
PORT_MUTANTS := wb_skid_data tap_high_reset
MUTANTS := $(SURVIVORS) $(CLEAR_MUTANTS) $(PORT_MUTANTS)
aimed_wb_skid_clock := seed write-back
aimed_egress_word_wait := egress packet not finished during rst_core_n
aimed_clear_late := clear cycle
aimed_clear_early := clear cycle
aimed_wb_skid_data := seed write-back
aimed_tap_high_reset := response 31000015 word 1
params_tap_high_reset := -GMF_TAPS=48

$(MUTANTS:%=$(BUILD)/mutant_%/tb): $(BUILD)/mutant_%/tb: mutants/%.patch north_tb.sv $(NORTH_RTL)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ROOT)/rtl $(@D)/
	patch -s -p1 -d $(@D) < $<
	$(SIM) --top-module north_tb $(params_$*) -Mdir $(@D) -o tb north_tb.sv $(subst $(ROOT)/rtl/,$(@D)/rtl/,$(NORTH_RTL)) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

survivors: $(MUTANTS:%=$(BUILD)/mutant_%/tb)
	@fail=0; for entry in $(foreach m,$(MUTANTS),'$(m):$(aimed_$(m))'); do \
	  m=$${entry%%:*}; aimed=$${entry#*:}; \
	  for s in $(SEEDS); do \
	    log=$(BUILD)/mutant_$${m}_$$s.out; \
	    $(BUILD)/mutant_$$m/tb +seed=$$s > $$log 2>&1; \
	    last=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $$log | tail -1); \
	    first=$$(grep -F -m1 ": $$aimed" $$log); \
	    echo "mutant $$m seed $$s: $${last:-no result}"; \
	    echo "  $${first:-the aimed check did not fail}"; \
	    case "$$last" in ""|*" 0 failed") fail=1 ;; esac; \
	    [ -n "$$first" ] || fail=1; \
	  done; \
	done; \
	if [ $$fail -eq 0 ]; then echo "survivors: PASS, the bench fails on every mutant"; \
	else echo "survivors: FAIL, a mutant passed or gave no result"; exit 1; fi
