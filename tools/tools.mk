# SYNTHESIS
GATESYN := gatesyn
SYNTH_RUN = $(GATESYN) tools/synth.tcl

# PLACE AND ROUTE
LAYPNR := laypnr
PNR_THREADS := 8
PNR_RUN = $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS)

# EQUIVALENCE
# eqcheck refuses links and inputs in its working folder, so it runs in the
# real folder with its inputs one level down. The reference and the netlist
# both lose scan_out, and scan_en and test_mode are held at 0 in the job. The
# reference is built from the copy of the RTL that synthesis read.
EQCHECK := eqcheck
EQCHECK_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

define run_eqcheck
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
		--threads $(PNR_THREADS) -o $(EQCHECK_DIR)/in/ref.v $(addprefix $(FLOW_OUT)/synth/,$(RTL_FILES)) \
		> $(EQCHECK_DIR)/ref.log 2>&1
	python3 scripts/drop_ports.py scan_out < $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/net.v
	cp -r $(FLOW_OUT)/synth/stages $(EQCHECK_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQCHECK_LIBS)))|' \
		-e 's|@THREADS@|$(PNR_THREADS)|' tools/eqcheck.job > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -5 eqcheck.log; exit $$status
endef
comma := ,
empty :=
space := $(empty) $(empty)
