# EQUIVALENCE WITH RELEASE 1.3
# The sources of release 1.3, as folded in (RELEASE_1_3), are synthesized
# with their own script into a folder of their own, and the synthesized
# netlist of these sources must equal theirs register by register.
# RELEASE_OWN_UNITS names units whose registers a later release loads
# differently; the 1.3 side then takes their new sources, and each needs a
# proof of its own. Release 1.7 names the frequency estimator. Its own
# outputs differ from those of 1.6 where a maximum is superseded, so only a
# comparison of the block's ports with 1.6 can stand for its proof.
RELEASE_1_3 := 5bc4f35
RELEASE_OWN_UNITS := rtl/cfo_est.sv
RELEASE_1_3_DIR := build/release_1_3
RELEASE_EQUIV_DIR := build/equiv_release

.PHONY: equiv-release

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
