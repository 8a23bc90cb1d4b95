# SYNTHESIS
GATESYN := gatesyn
SYNTH_RUN = $(GATESYN) tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_SETUP_MARGIN ?= 0.4
export SYNTH_EFFORT SYNTH_SETUP_MARGIN

# PLACE AND ROUTE
LAYPNR := laypnr
PNR_THREADS := 8
PNR_RUN = $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS)
# Options of the layout tool's own, which the flow's scripts read.
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# EQUIVALENCE
# eqcheck refuses links and inputs in its working folder, so it runs in the
# real folder with its inputs one level down. The reference and the netlist
# both lose scan_out, and scan_en and test_mode are held at 0 in the job. The
# reference is built from the copy of the RTL that synthesis read.
EQCHECK := eqcheck
EQCHECK_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

define run_equiv
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
		--threads $(PNR_THREADS) -o $(EQUIV_DIR)/in/ref.v $(addprefix $(FLOW_OUT)/synth/,$(RTL_FILES)) \
		> $(EQUIV_DIR)/ref.log 2>&1
	python3 scripts/drop_ports.py scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(FLOW_OUT)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQCHECK_LIBS)))|' \
		-e 's|@THREADS@|$(PNR_THREADS)|' tools/eqcheck.job > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -5 eqcheck.log; exit $$status
endef
# A netlist against a synthesized netlist, which is read through the cells'
# Liberty as the reference. Both lose scan_out. Their registers carry the
# same names, so they are paired one to one, register by register from any
# state, and neither hints nor a reset are needed.
# $(1) reference netlist, $(2) netlist under test, $(3) folder, $(4) more
# lines for the job, such as the gate rule below.
EQUIV_GATES_AS_ENABLES := clock_gates: as_enables
run_netlist_equiv = rm -rf $(3) && mkdir -p $(3)/in && \
	$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
		--threads $(PNR_THREADS) -o $(3)/in/ref.v $(1) > $(3)/ref.log 2>&1 && \
	python3 scripts/drop_ports.py scan_out < $(2) > $(3)/in/net.v && \
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQCHECK_LIBS)))|' \
		-e 's|@THREADS@|$(PNR_THREADS)|' -e '/^hints:/d' -e '/^reset/d' -e 's/^mode: .*/registers: paired/' -e 's/^golden_x: .*/golden_x: free/' tools/eqcheck.job > $(3)/job.yaml && \
	$(if $(4),echo '$(4)' >> $(3)/job.yaml &&) \
	( cd $$(realpath $(3)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		grep -o "Verdict: [A-Z]* (exit [0-9]*)" eqcheck.log || tail -3 eqcheck.log; exit $$status )
# netlist_equiv_differs(folder,register): the run of run_netlist_equiv in
# the folder ended with a verdict of not equivalent, or with one that names
# the register's data as different.
netlist_equiv_differs = grep -q "Verdict: NOT-EQUIVALENT\|Verdict: .*$(2).* differs" $(1)/eqcheck.log
comma := ,
empty :=
space := $(empty) $(empty)

# UNIT EQUIVALENCE
# One unit of the design against the unit of another copy of the RTL. The
# reference is built from the first copy's sources, and the second copy's unit
# is synthesized alone, with its stages as hints. Clocks, resets, held test
# inputs and parameters come from an interface file of scripts/unit_interface.py
# for each copy. The job is the project's, with each library clock gate taken
# as the enable of its registers and a shorter budget.
# $(1) unit, $(2) folder, $(3) interface and $(4) sources of the reference,
# $(5) interface and $(6) sources of the unit under test.
UNIT_THREADS := 4
UNIT_BUDGET_S := 900
UNIT_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
unit_field = $$(sed -n 's/^$(2): *//p' $(1))
unit_params = $$(for value in $(call unit_field,$(1),params); do printf -- '-G %s ' $$value; done)
run_unit_equiv = rm -rf $(2) && mkdir -p $(2)/in && \
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQCHECK_LIBS)) --threads $(UNIT_THREADS) $(call unit_params,$(3)) \
		-o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 && \
	$(GATESYN) --top $(1) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --lef ,$(UNIT_LEFS)) --threads $(UNIT_THREADS) \
		--same-polarity --registers keep $(call unit_params,$(5)) --stages $(2)/in/stages -o $(2)/in/net.v $(6) \
		> $(2)/synth.log 2>&1 && \
	clocks=$$(echo $(call unit_field,$(3),clocks) | sed "s/[^ ]\+/'&'/g; s/ /, /g") && \
	resets=$$(echo $(call unit_field,$(3),resets) | sed 's/ \+/, /g; s/[^ ,]\+/&: 0/g') && \
	held=$$(echo $(call unit_field,$(3),held) | sed 's/ \+/, /g; s/[^ ,]\+/&: 0/g') && \
	sed -e "s|@TOP@|$(1)|g" -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQCHECK_LIBS)))|' \
		-e 's|@THREADS@|$(UNIT_THREADS)|' -e "s|^clock: .*|clock: [$$clocks]|" -e "s|^reset: .*|reset: {$$resets}|" \
		-e "s|^constants: .*|constants: {$$held}|" -e 's|^budget_wall_s: .*|budget_wall_s: $(UNIT_BUDGET_S)|' \
		tools/eqcheck.job > $(2)/job.yaml && \
	{ [ -n "$$held" ] || sed -i '/^constants:/d' $(2)/job.yaml; } && \
	echo '$(EQUIV_GATES_AS_ENABLES)' >> $(2)/job.yaml && \
	( cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		grep -o "Verdict: [A-Z-]* (exit [0-9]*)" eqcheck.log || tail -3 eqcheck.log; \
		[ $$status -eq 0 ] && grep -q "Verdict: EQUIVALENT (exit 0)" eqcheck.log )
# unit_equiv_differs(folder,port): the proof ended not equivalent, with a
# difference found at an output of that name.
unit_equiv_differs = grep -q "Verdict: NOT-EQUIVALENT" $(1)/eqcheck.log && grep -q "Found difference for PO: $(2)\b" $(1)/eqcheck.log

# TOOL CHECK
# CI stops at once when a tool of the flow is missing.
.PHONY: tools-check
tools-check:
	@for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad sta yosys klayout; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
