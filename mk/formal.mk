# MUTANT AND CLOCK GATE PROOFS
# A miter compares one module of the RTL with a copy that has one change
# (tests/formal/NAME.patch), from the state after a reset, with every input
# free and the clock as an input, so that a reset may come and go between
# clock edges. Four mutants that no bench can catch must be proved to change
# no output, and four that change an output must be refuted with a
# counterexample, which shows that each proof can fail. The clock gates whose
# closing rests on more than their register's own enable have a proof each,
# and a bad copy that the same proof must refute.
FORMAL_OUT := build/formal
FORMAL_PROVED := head_reset span_miss trk_reset ctx_gate confirm_guard
FORMAL_REFUTED := count_reset span_start trk_stuck ctx_fresh confirm_any
FORMAL_CPU_S := 1800

.PHONY: formal $(addprefix formal-,$(FORMAL_PROVED) $(FORMAL_REFUTED))

# REPORT QUEUE
# The head of the queue may differ, so the check module compares each entry
# counted from its own head, and every other register of the queue and framer.
$(FORMAL_OUT)/head_reset/verdict $(FORMAL_OUT)/count_reset/verdict: FORMAL_TOP = report
$(FORMAL_OUT)/head_reset/verdict $(FORMAL_OUT)/count_reset/verdict: FORMAL_FILES = rtl/report.sv rtl/clock_gate.sv
$(FORMAL_OUT)/head_reset/verdict $(FORMAL_OUT)/count_reset/verdict: FORMAL_RESETS = -resetn rst_n -resetn north_rst_n
$(FORMAL_OUT)/head_reset/verdict $(FORMAL_OUT)/count_reset/verdict: FORMAL_CHECK = tests/formal/report_check.sv
$(FORMAL_OUT)/head_reset/verdict $(FORMAL_OUT)/count_reset/verdict: FORMAL_EXPOSE = w:head_q w:count_q w:north_up_q \
	w:active_q w:from_resp_q w:index_q w:resp_seen_q w:ahead_q w:g_entry*packet_q w:g_entry*enable_latch
$(FORMAL_OUT)/head_reset/verdict $(FORMAL_OUT)/count_reset/verdict: FORMAL_ENGINE = bmc3 -F 4; ind -F 4
$(FORMAL_OUT)/head_reset/verdict: FORMAL_FREE = head_q
$(FORMAL_OUT)/count_reset/verdict: FORMAL_FREE = count_q

# MATCHED FILTER SPAN COUNTER
$(FORMAL_OUT)/span_miss/verdict $(FORMAL_OUT)/span_start/verdict: FORMAL_TOP = mfilt
$(FORMAL_OUT)/span_miss/verdict $(FORMAL_OUT)/span_start/verdict: FORMAL_FILES = rtl/mfilt.sv rtl/clock_gate.sv
$(FORMAL_OUT)/span_miss/verdict $(FORMAL_OUT)/span_start/verdict: FORMAL_PARAMS = -G MF_TAPS=24
$(FORMAL_OUT)/span_miss/verdict $(FORMAL_OUT)/span_start/verdict: FORMAL_RESETS = -resetn rst_n
$(FORMAL_OUT)/span_miss/verdict $(FORMAL_OUT)/span_start/verdict: FORMAL_ENGINE = pdr

# TRACKING START
# The start reaches burst control alone, so the miter holds the matched
# filter and burst control as the top wires them. Every register but the
# start is compared, and the start itself while a burst is armed.
$(FORMAL_OUT)/trk_reset/verdict $(FORMAL_OUT)/trk_stuck/verdict: FORMAL_TOP = track
$(FORMAL_OUT)/trk_reset/verdict $(FORMAL_OUT)/trk_stuck/verdict: FORMAL_FILES = track.sv rtl/mfilt.sv \
	rtl/burst_ctrl.sv rtl/clock_gate.sv
$(FORMAL_OUT)/trk_reset/verdict $(FORMAL_OUT)/trk_stuck/verdict: FORMAL_RESETS = -resetn rst_n
$(FORMAL_OUT)/trk_reset/verdict $(FORMAL_OUT)/trk_stuck/verdict: FORMAL_EXPOSE = -dff -shared gold mutant %u \
	w:*trk_start %d
$(FORMAL_OUT)/trk_reset/verdict $(FORMAL_OUT)/trk_stuck/verdict: FORMAL_ENGINE = bmc3 -F 10; ind -F 4
$(FORMAL_OUT)/trk_reset/verdict: FORMAL_FREE = u_mfilt.trk_start

# CONTEXT READ DATA
# The read data register loads only after a read and once after a reset,
# which is enough because the kit's model changes its output only on a read.
# The miter holds that model, which starts with its words at zero and keeps
# them through a reset of the block. It compares the outputs with the ungated
# register, and with one that misses the load after the reset.
CONTEXT_PROOFS := $(FORMAL_OUT)/ctx_gate/verdict $(FORMAL_OUT)/ctx_fresh/verdict
$(CONTEXT_PROOFS): FORMAL_TOP = ctx
$(CONTEXT_PROOFS): FORMAL_FILES = rtl/ctx.sv rtl/sram_sp_64x64.sv rtl/clock_gate.sv \
	$(KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$(CONTEXT_PROOFS): FORMAL_PARAMS = -DFUNCTIONAL --top RM_IHPSG13_1P_64x64_c2_bm_bist
$(CONTEXT_PROOFS): FORMAL_RESETS = -resetn rst_n
$(CONTEXT_PROOFS): FORMAL_ENGINE = pdr

# ENTRY CONFIRM
# Burst control confirms only the entry that the armed burst created, so the
# miter holds burst control and the NCO as the top wires them.
CONFIRM_PROOFS := $(FORMAL_OUT)/confirm_guard/verdict $(FORMAL_OUT)/confirm_any/verdict
$(CONFIRM_PROOFS): FORMAL_TOP = entry_queue
$(CONFIRM_PROOFS): FORMAL_FILES = entry_queue.sv rtl/burst_ctrl.sv rtl/nco.sv rtl/clock_gate.sv
$(CONFIRM_PROOFS): FORMAL_RESETS = -resetn rst_n
$(CONFIRM_PROOFS): FORMAL_ENGINE = pdr

# RUNS
# The verdict is proved when the base case finds no counterexample and the
# induction or pdr closes, refuted with a counterexample, else undecided.
define formal_verdict
	start=$$(date +%s); \
	prlimit --cpu=$(FORMAL_CPU_S) yosys-abc -c "read_aiger $(1); orpos; &get; &lcorr; &scl; &scorr; &put; \
		print_stats; $(FORMAL_ENGINE)" > $(@D)/abc.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	if grep -q 'was asserted in frame' $(@D)/abc.log; then verdict=refuted; \
	elif grep -q '^Property proved\|^Networks are equivalent' $(@D)/abc.log; then verdict=proved; \
	else verdict=undecided; fi; \
	echo "$* $$verdict in $$seconds s" | tee $@
endef

FORMAL_TOPS := tests/formal/track.sv tests/formal/entry_queue.sv

$(FORMAL_OUT)/%/verdict: tests/formal/%.patch tests/formal/miter.tcl $(FORMAL_TOPS) \
		tests/formal/report_check.sv $(RTL_FILES)
	rm -rf $(@D) && mkdir -p $(@D)/gold
	cp -r rtl $(FORMAL_TOPS) $(@D)/gold/
	cp -r $(@D)/gold $(@D)/mutant
	patch -s -p1 -d $(@D)/mutant < $<
	FORMAL_WORK=$(@D) FORMAL_TOP='$(FORMAL_TOP)' FORMAL_FILES='$(FORMAL_FILES)' FORMAL_PARAMS='$(FORMAL_PARAMS)' \
	FORMAL_RESETS='$(FORMAL_RESETS)' FORMAL_CHECK='$(FORMAL_CHECK)' FORMAL_EXPOSE='$(FORMAL_EXPOSE)' \
	FORMAL_FREE='$(FORMAL_FREE)' yosys -c tests/formal/miter.tcl > $(@D)/miter.log 2>&1
	$(call formal_verdict,$(@D)/miter.aig)

$(addprefix formal-,$(FORMAL_PROVED) $(FORMAL_REFUTED)): formal-%: $(FORMAL_OUT)/%/verdict
	@true

formal: $(foreach name,$(FORMAL_PROVED) $(FORMAL_REFUTED),$(FORMAL_OUT)/$(name)/verdict)
	@pass=0; fail=0; \
	for name in $(FORMAL_PROVED); do \
	  if grep -q ' proved ' $(FORMAL_OUT)/$$name/verdict; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "formal: $$name must be proved: $$(cat $(FORMAL_OUT)/$$name/verdict)"; fi; \
	done; \
	for name in $(FORMAL_REFUTED); do \
	  if grep -q ' refuted ' $(FORMAL_OUT)/$$name/verdict; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "formal: $$name must be refuted: $$(cat $(FORMAL_OUT)/$$name/verdict)"; fi; \
	done; \
	echo "formal: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
