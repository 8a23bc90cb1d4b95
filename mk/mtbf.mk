# SYNCHRONIZER FAILURE RATE
# The synchronizer flop's resolution constant and window from the kit's
# models at both corners, the resolution time that the final layout leaves
# each synchronizer at both corners and both grades, and the failure rate
# of each against the block's figure. The output folder can lie apart from
# the layout, so that a release's layout is read where it stands:
# make mtbf FLOW_OUT=<release flow> MTBF_OUT=<own folder>
MTBF_OUT ?= $(FLOW_OUT)/mtbf
MTBF_CORNERS := slow fast
MTBF_GRADES := 6p25 7p04
MTBF_SDC_6p25 := constraints/func.sdc
MTBF_SDC_7p04 := constraints/func_7p04.sdc
MTBF_MODELS_slow := mos_ss 1.08 125
MTBF_MODELS_fast := mos_ff 1.32 -40
# A recorded run names itself with MTBF_RUN.
MTBF_RUN ?= unnamed
MTBF_KIT := $(PDK_ROOT)/ihp-sg13g2
MTBF_FIGURE_YEARS := 1e5
# One MAC word per clk_fab cycle bounds every pointer's long-run rate, and a
# reset release once a second bounds the resets.
MTBF_WORD_RATE_HZ := 100e6
MTBF_RESET_RATE_HZ := 1
MTBF_FITS = $(foreach corner,$(MTBF_CORNERS),$(MTBF_OUT)/fit_$(corner).tsv)
MTBF_TIMING = $(foreach corner,$(MTBF_CORNERS),$(foreach grade,$(MTBF_GRADES),$(MTBF_OUT)/timing_$(corner)_$(grade).tsv))

# run_mtbf(fit options, timing tables, report)
run_mtbf = python3 scripts/mtbf.py $(1) $(addprefix --timing ,$(2)) --grades 6.25,7.04 \
	--word-rate-hz $(MTBF_WORD_RATE_HZ) --reset-rate-hz $(MTBF_RESET_RATE_HZ) \
	--figure-years $(MTBF_FIGURE_YEARS) --out $(3)
MTBF_FIT_OPTIONS = $(foreach corner,$(MTBF_CORNERS),--fit $(corner)=$(MTBF_OUT)/fit_$(corner).tsv)

.PHONY: mtbf test-mtbf

# FLOP AT EACH CORNER
# About two minutes a corner on one thread.
$(MTBF_OUT)/fit_%.tsv: scripts/mtbf_flop.sp scripts/mtbf_fit.py
	rm -rf $(MTBF_OUT)/spice_$* && mkdir -p $(MTBF_OUT)/spice_$*
	set -- $(MTBF_MODELS_$*) && sed -e 's|@MODELS@|$(MTBF_KIT)/libs.tech/ngspice/models|' \
		-e 's|@CELLS@|$(MTBF_KIT)/libs.ref/sg13g2_stdcell/spice|' -e 's|@OSDI@|$(MTBF_KIT)/libs.tech/ngspice/osdi|' \
		-e "s|@CORNER@|$$1|" -e "s|@SUPPLY@|$$2|" -e "s|@TEMP@|$$3|" scripts/mtbf_flop.sp > $(MTBF_OUT)/spice_$*/mtbf_flop.sp
	cd $(MTBF_OUT)/spice_$* && OMP_NUM_THREADS=1 timeout 1200 ngspice -b mtbf_flop.sp > mtbf_flop.log 2>&1 \
		|| { tail -5 mtbf_flop.log; echo "mtbf: ERROR ngspice failed at the $* corner"; exit 1; }
	python3 scripts/mtbf_fit.py $(MTBF_OUT)/spice_$*/mtbf_flop.log --corner $* --run $(MTBF_RUN) --out $@.new \
		&& mv $@.new $@

# LAYOUT AT EACH CORNER AND GRADE
$(MTBF_OUT)/timing_%.tsv: PNR_THREADS = 4
$(MTBF_OUT)/timing_%.tsv: flow/sync_timing.tcl flow/samplers.tcl flow/libs.tcl $(FLOW_OUT)/final/bsync.odb constraints/func_mode.sdc constraints/common.sdc
	@mkdir -p $(@D)
	SYNC_CORNER=$(word 1,$(subst _, ,$*)) FLOW_SDC=$(MTBF_SDC_$(word 2,$(subst _, ,$*))) SYNC_REPORT=$@.new \
		$(PNR_RUN) flow/sync_timing.tcl > $(MTBF_OUT)/timing_$*.log 2>&1 \
		|| { grep "^sync_timing: FAIL" $(MTBF_OUT)/timing_$*.log || tail -5 $(MTBF_OUT)/timing_$*.log; exit 1; }
	grep "^sync_timing: crossings\|first stages" $(MTBF_OUT)/timing_$*.log
	mv $@.new $@

mtbf: $(MTBF_FITS) $(MTBF_TIMING)
	$(call run_mtbf,$(MTBF_FIT_OPTIONS),$(MTBF_TIMING),$(MTBF_OUT)/mtbf.tsv) | tee $(MTBF_OUT)/mtbf.rpt

# CHECK OF THE CHECK
# The figure must fail when the slow clk_core synchronizers at 6.25 ns have
# no resolution time left, and the script must stop with an ERROR on a
# timing table cut short, on one that lacks a synchronizer, and on a fit
# without the falling edge. The layout script must fail on constraints that
# cut the crossings from clk_fab to clk_core as false paths.
MTBF_BAD_DIR = $(MTBF_OUT)/bad_inputs
MTBF_SLOW_6P25 = $(MTBF_OUT)/timing_slow_6p25.tsv
MTBF_OTHER_TIMING = $(filter-out $(MTBF_SLOW_6P25),$(MTBF_TIMING))
# expect_mtbf(name, pattern, what): the run wrote name.rpt, ended with exit
# 1 and printed a line that matches.
expect_mtbf = status=$$?; tail -1 $(MTBF_BAD_DIR)/$(1).rpt; \
	[ $$status -eq 1 ] && grep -q "$(2)" $(MTBF_BAD_DIR)/$(1).rpt \
	|| { echo "test-mtbf: FAIL, $(3) gave exit $$status"; exit 1; }
test-mtbf: PNR_THREADS = 4
test-mtbf: $(MTBF_FITS) $(MTBF_TIMING)
	rm -rf $(MTBF_BAD_DIR) && mkdir -p $(MTBF_BAD_DIR)
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$6 == "clk_core" { $$13 = "0.0000" } { print }' $(MTBF_SLOW_6P25) > $(MTBF_BAD_DIR)/zero.tsv
	awk -F'\t' -v OFS='\t' 'NR == 5 { NF = 9 } { print }' $(MTBF_SLOW_6P25) > $(MTBF_BAD_DIR)/cut.tsv
	grep -v "u_fab_reset_core_sync" $(MTBF_SLOW_6P25) > $(MTBF_BAD_DIR)/lacking.tsv
	grep -v "data_fall" $(MTBF_OUT)/fit_slow.tsv > $(MTBF_BAD_DIR)/fit_slow.tsv
	$(call run_mtbf,$(MTBF_FIT_OPTIONS),$(MTBF_BAD_DIR)/zero.tsv $(MTBF_OTHER_TIMING),$(MTBF_BAD_DIR)/zero.tsv.out) \
		> $(MTBF_BAD_DIR)/zero.rpt; $(call expect_mtbf,zero,^mtbf: FAIL .* at slow 6.25 ns,the resolution time cut to zero)
	$(call run_mtbf,$(MTBF_FIT_OPTIONS),$(MTBF_BAD_DIR)/cut.tsv $(MTBF_OTHER_TIMING),$(MTBF_BAD_DIR)/cut.tsv.out) \
		> $(MTBF_BAD_DIR)/cut.rpt; $(call expect_mtbf,cut,^mtbf: ERROR .*line 5,the table cut short)
	$(call run_mtbf,$(MTBF_FIT_OPTIONS),$(MTBF_BAD_DIR)/lacking.tsv $(MTBF_OTHER_TIMING),$(MTBF_BAD_DIR)/lacking.tsv.out) \
		> $(MTBF_BAD_DIR)/lacking.rpt; $(call expect_mtbf,lacking,^mtbf: ERROR u_fab_reset_core_sync has 0 bits,the table without a synchronizer)
	$(call run_mtbf,--fit slow=$(MTBF_BAD_DIR)/fit_slow.tsv --fit fast=$(MTBF_OUT)/fit_fast.tsv,$(MTBF_TIMING),$(MTBF_BAD_DIR)/fit.tsv.out) \
		> $(MTBF_BAD_DIR)/fit.rpt; $(call expect_mtbf,fit,^mtbf: ERROR .*no fit for data_fall,the fit without the falling edge)
	{ cat constraints/common.sdc; echo 'set_false_path -from [get_clocks clk_fab] -to [get_clocks clk_core]'; } \
		> $(MTBF_BAD_DIR)/common.sdc
	sed 's|constraints/common.sdc|$(MTBF_BAD_DIR)/common.sdc|' constraints/func_mode.sdc > $(MTBF_BAD_DIR)/func_mode.sdc
	sed 's|constraints/func_mode.sdc|$(MTBF_BAD_DIR)/func_mode.sdc|' constraints/func.sdc > $(MTBF_BAD_DIR)/func.sdc
	SYNC_CORNER=slow FLOW_SDC=$(MTBF_BAD_DIR)/func.sdc SYNC_REPORT=$(MTBF_BAD_DIR)/timing.tsv \
		$(PNR_RUN) flow/sync_timing.tcl > $(MTBF_BAD_DIR)/timing.rpt 2>&1; \
		$(call expect_mtbf,timing,^sync_timing: FAIL no path from clk_fab to clk_core,the crossings cut as false paths)
	@echo "test-mtbf: PASS, all five bad inputs failed as they must"

# RESET ORDER
# The SRAM hold's sampler must see the core reset before any register that
# the reset clears at once can change what the edge-reset logic loads.
# flow/reset_order.tcl times both arrivals from rst_core_n, clear arcs
# included, on the final layout at each corner. Its test slows the wire into
# the sampler by 3 ns, which must fail it.
ORDER_MARGIN := 0.1
ORDER_OUT ?= $(FLOW_OUT)/reset_order
.PHONY: reset-order test-reset-order

reset-order: $(FLOW_OUT)/final/bsync.odb
	@mkdir -p $(ORDER_OUT)
	@status=0; for corner in slow fast; do \
		ORDER_CORNER=$$corner ORDER_MARGIN=$(ORDER_MARGIN) $(PNR_RUN) flow/reset_order.tcl > $(ORDER_OUT)/$$corner.log 2>&1 || status=1; \
		grep "^reset_order:" $(ORDER_OUT)/$$corner.log || { tail -5 $(ORDER_OUT)/$$corner.log; status=1; }; \
	done; [ $$status -eq 0 ]

test-reset-order: $(FLOW_OUT)/final/bsync.odb
	@mkdir -p $(ORDER_OUT)
	@if ORDER_CORNER=slow ORDER_MARGIN=$(ORDER_MARGIN) ORDER_SEEN_DELAY=3.0 $(PNR_RUN) flow/reset_order.tcl \
		> $(ORDER_OUT)/bad.log 2>&1; then \
		echo "test-reset-order: FAIL, a sampler 3 ns behind the reset passed"; exit 1; fi
	@grep -q "^reset_order: FAIL lead" $(ORDER_OUT)/bad.log \
		|| { tail -5 $(ORDER_OUT)/bad.log; echo "test-reset-order: FAIL, the check did not fail on the lead"; exit 1; }
	@grep "^reset_order:" $(ORDER_OUT)/bad.log
	@echo "test-reset-order: PASS, the slow sampler fails the check"
