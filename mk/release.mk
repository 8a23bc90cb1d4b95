# EQUIVALENCE WITH RELEASE 1.3
# The sources of release 1.3, as folded in (RELEASE_1_3), are synthesized
# with their own script into a folder of their own, and the synthesized
# netlist of these sources must equal theirs register by register. The
# units that 1.4 restructured (RELEASE_OWN_UNITS) have registers with no
# partner there, so the 1.3 side takes their 1.4 sources, and make
# equiv-units proves each of them equal to its 1.3 source at its ports from
# a reset. The derotator and the detector are left out of that proof: the
# derotator now takes the gain two stages earlier, which equals 1.3 only
# while the gain input holds across them, as it does in the block, and the
# detector takes a THRESHOLD or ENERGY_FLOOR write one cycle later by design.
RELEASE_1_3 := 5bc4f35
RELEASE_PROVED_UNITS := nco burst_ctrl corr
RELEASE_OWN_UNITS := $(foreach unit,$(RELEASE_PROVED_UNITS) derot detect,rtl/$(unit).sv)
RELEASE_1_3_DIR := build/release_1_3
RELEASE_EQUIV_DIR := build/equiv_release

$(RELEASE_1_3_DIR)/flow/synth/bsync.v: $(RELEASE_OWN_UNITS)
	rm -rf $(RELEASE_1_3_DIR) && mkdir -p $(RELEASE_1_3_DIR)/src
	git archive $(RELEASE_1_3) | tar -x -C $(RELEASE_1_3_DIR)/src
	$(if $(RELEASE_OWN_UNITS),cp $(RELEASE_OWN_UNITS) $(RELEASE_1_3_DIR)/src/rtl/)
	$(MAKE) -C $(RELEASE_1_3_DIR)/src synth FLOW_OUT=$(abspath $(RELEASE_1_3_DIR))/flow

equiv-release: $(RELEASE_1_3_DIR)/flow/synth/bsync.v $(FLOW_OUT)/synth/bsync.v
	$(call run_netlist_equiv,$(RELEASE_1_3_DIR)/flow/synth/bsync.v,$(FLOW_OUT)/synth/bsync.v,$(RELEASE_EQUIV_DIR),$(EQUIV_GATES_AS_ENABLES))

# A copy of the netlist whose FIFO word bit 3.4 loads the data of bit 3.5
# must fail, with that bit named as the one that differs.
RELEASE_BAD_NETLIST := $(RELEASE_EQUIV_DIR)_bad/net_swapped.v

.PHONY: test-equiv-release
test-equiv-release: $(RELEASE_1_3_DIR)/flow/synth/bsync.v $(FLOW_OUT)/synth/bsync.v
	mkdir -p $(dir $(RELEASE_BAD_NETLIST))
	awk 'FNR == NR { if (seen && /\.D\(/) { match($$0, /\.D\([^)]*\)/); data = substr($$0, RSTART, RLENGTH); seen = 0 } \
		if (index($$0, "u_egress_fifo.mem_q[3][5]$$")) seen = 1; next } \
		index($$0, "u_egress_fifo.mem_q[3][4]$$") { change = 1 } \
		change && /\.D\(/ { sub(/\.D\([^)]*\)/, data); change = 0 } { print }' \
		$(FLOW_OUT)/synth/bsync.v $(FLOW_OUT)/synth/bsync.v > $(RELEASE_BAD_NETLIST)
	! cmp -s $(RELEASE_BAD_NETLIST) $(FLOW_OUT)/synth/bsync.v
	if $(call run_netlist_equiv,$(RELEASE_1_3_DIR)/flow/synth/bsync.v,$(RELEASE_BAD_NETLIST),$(RELEASE_EQUIV_DIR)_bad/run,$(EQUIV_GATES_AS_ENABLES)); then \
		echo "test-equiv-release: FAIL, the swapped copy passed"; exit 1; fi
	$(call netlist_equiv_differs,$(RELEASE_EQUIV_DIR)_bad/run,mem_q\[3\]\[4\]) \
		|| { echo "test-equiv-release: FAIL, the swapped copy was not found different"; exit 1; }
	@echo "test-equiv-release: PASS, the swapped copy is found different"

# UNITS AGAINST RELEASE 1.3
UNIT_EQUIV_DIR := build/equiv_units
.PHONY: equiv-units test-equiv-units
$(UNIT_EQUIV_DIR)/old/rtl/nco.sv:
	rm -rf $(UNIT_EQUIV_DIR)/old && mkdir -p $(UNIT_EQUIV_DIR)/old
	git archive $(RELEASE_1_3) rtl | tar -x -C $(UNIT_EQUIV_DIR)/old

equiv-units: $(UNIT_EQUIV_DIR)/old/rtl/nco.sv
	status=0; for unit in $(RELEASE_PROVED_UNITS); do \
		$(call run_unit_equiv,$$unit,$(UNIT_EQUIV_DIR)/old/rtl,rtl,$(UNIT_EQUIV_DIR)/$$unit) || status=1; \
	done; exit $$status

# A copy of the NCO whose carry select picks the wrong half must be found
# different.
test-equiv-units: $(UNIT_EQUIV_DIR)/old/rtl/nco.sv
	rm -rf $(UNIT_EQUIV_DIR)/bad && mkdir -p $(UNIT_EQUIV_DIR)/bad/rtl
	cp rtl/*.sv $(UNIT_EQUIV_DIR)/bad/rtl/
	sed -i 's/phase_low\[12\] ? phase_high_carry : phase_high/phase_low[12] ? phase_high : phase_high_carry/' $(UNIT_EQUIV_DIR)/bad/rtl/nco.sv
	! cmp -s $(UNIT_EQUIV_DIR)/bad/rtl/nco.sv rtl/nco.sv
	if $(call run_unit_equiv,nco,$(UNIT_EQUIV_DIR)/old/rtl,$(UNIT_EQUIV_DIR)/bad/rtl,$(UNIT_EQUIV_DIR)/bad/nco); then \
		echo "test-equiv-units: FAIL, the swapped carry select passed"; exit 1; fi
	grep -q "^NOT-EQUIVALENT" $(UNIT_EQUIV_DIR)/bad/nco/eqcheck.log || { echo "test-equiv-units: FAIL, no verdict of a difference"; exit 1; }
	@echo "test-equiv-units: PASS, the swapped carry select is found different"
