# RESTARTING ESTIMATOR AGAINST 1.6
# The miter takes the estimator of release 1.6 as gold and that of the
# working tree as mutant. The bad copy must be refuted by the same proof and
# by the rules alone, so that its counterexample is known to break a rule at
# the ports and not only an invariant.
CORDIC_1_6 := bb47ae2
CORDIC_PROOFS := cordic_equiv cordic_no_restart cordic_no_restart_ports
CORDIC_BAD := $(FORMAL_OUT)/cordic_no_restart/verdict $(FORMAL_OUT)/cordic_no_restart_ports/verdict

.PHONY: equiv-cordic test-equiv-cordic

$(CORDIC_BAD): tests/formal/cordic_no_restart.patch
$(CORDIC_BAD): CORDIC_PATCH = tests/formal/cordic_no_restart.patch
$(CORDIC_PROOFS:%=$(FORMAL_OUT)/%/verdict): FORMAL_TOP = cfo_est
$(CORDIC_PROOFS:%=$(FORMAL_OUT)/%/verdict): FORMAL_FILES = rtl/cfo_est.sv rtl/clock_gate.sv
$(CORDIC_PROOFS:%=$(FORMAL_OUT)/%/verdict): FORMAL_RESETS = -resetn rst_n
$(CORDIC_PROOFS:%=$(FORMAL_OUT)/%/verdict): FORMAL_CHECK = $(@D)/cordic_check.sv
$(CORDIC_PROOFS:%=$(FORMAL_OUT)/%/verdict): FORMAL_EXPOSE = w:quad_valid w:quad_stamp w:quad_x w:quad_y \
	w:quad_half w:v_q w:t_q w:x_q w:y_q w:z_q w:step_q w:stamp_q
$(CORDIC_PROOFS:%=$(FORMAL_OUT)/%/verdict): FORMAL_ENGINE = bmc3 -F 4; ind -F 2

# The rules alone are not inductive, so bounded model checking looks for
# their counterexample. 24 steps hold the 8 cycles from a maximum to its
# estimate, at two steps a cycle, with room to spare.
$(FORMAL_OUT)/cordic_no_restart_ports/verdict: CORDIC_DEFINES = CORDIC_PORTS_ONLY
$(FORMAL_OUT)/cordic_no_restart_ports/verdict: FORMAL_ENGINE = bmc3 -F 24

$(CORDIC_PROOFS:%=$(FORMAL_OUT)/%/verdict): $(FORMAL_OUT)/%/verdict: rtl/cfo_est.sv rtl/clock_gate.sv \
		tests/formal/miter.tcl tests/formal/cordic_check.sv
	rm -rf $(@D) && mkdir -p $(@D)/gold/rtl $(@D)/mutant/rtl
	git show $(CORDIC_1_6):rtl/cfo_est.sv > $(@D)/gold/rtl/cfo_est.sv
	cp rtl/clock_gate.sv $(@D)/gold/rtl/
	cp rtl/cfo_est.sv rtl/clock_gate.sv $(@D)/mutant/rtl/
	$(if $(CORDIC_PATCH),patch -s -p1 -d $(@D)/mutant < $(CORDIC_PATCH))
	{ $(foreach name,$(CORDIC_DEFINES),echo '`define $(name)';) cat tests/formal/cordic_check.sv; } > $(FORMAL_CHECK)
	FORMAL_WORK=$(@D) FORMAL_TOP='$(FORMAL_TOP)' FORMAL_FILES='$(FORMAL_FILES)' FORMAL_PARAMS='' \
	FORMAL_RESETS='$(FORMAL_RESETS)' FORMAL_CHECK='$(FORMAL_CHECK)' FORMAL_EXPOSE='$(FORMAL_EXPOSE)' \
	FORMAL_FREE='' yosys -c tests/formal/miter.tcl > $(@D)/miter.log 2>&1
	$(call formal_verdict,$(@D)/miter.aig)

equiv-cordic: $(FORMAL_OUT)/cordic_equiv/verdict
	@grep -q ' proved ' $< || { echo "equiv-cordic: FAIL, $$(cat $<)"; exit 1; }
	@echo "equiv-cordic: PASS, $$(cat $<)"

test-equiv-cordic: $(CORDIC_BAD)
	@for verdict in $^; do \
	  grep -q ' refuted ' $$verdict || { echo "test-equiv-cordic: FAIL, the bad copy must be refuted: $$(cat $$verdict)"; exit 1; }; \
	done
	@echo "test-equiv-cordic: PASS, $$(cat $^ | paste -sd ',' | sed 's/,/, /g')"
