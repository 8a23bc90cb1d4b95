# HAND-OFF VIEWS
# Views, loop reports and the read-back of every view come from the final
# layout. Each corner's views come from a session of their own. The hand-off
# folder holds the packet, its checks/ folder the logs and the files of the
# read-back.
HANDOFF ?= $(FLOW_OUT)/handoff
HANDOFF_CHECKS = $(HANDOFF)/checks
HANDOFF_CORNERS := slow fast
HANDOFF_FINAL = $(addprefix $(FLOW_OUT)/final/bsync,.odb .def .gds .v) $(addprefix $(FLOW_OUT)/final/bsync,_slow.spef _fast.spef)
HANDOFF_KIT_GDS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds
STA ?= sta

.PHONY: handoff handoff-views handoff-pins test-handoff-checks manifest

# $(1) with its output in the log $(2), whose end is shown when it fails.
handoff_logged = $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# READ-BACK COMMANDS
# $(1) is the file under test. The check folder holds the port list and the
# wrapper netlist.
handoff_lef_check = HANDOFF_LEF=$(1) HANDOFF_REPORT=$(2) HANDOFF_CHECKS=$(3) DESIGN_TOP=$(DESIGN_TOP) \
	$(PNR_RUN) flow/handoff_lef.tcl
handoff_gds_check = $(PYTHON_EXE) scripts/handoff_gds.py --gds $(1) --report $(2) --lef $(HANDOFF)/bsync.lef \
	--top $(DESIGN_TOP) --lyt $(PLATFORM_DIR)/sg13g2.lyt $(addprefix --kit-gds ,$(HANDOFF_KIT_GDS))
handoff_liberty_check = HANDOFF_LIB=$(1) HANDOFF_CORNER=$(2) HANDOFF_CHECKS=$(3) HANDOFF_READER=$(4) \
	HANDOFF_SDC=constraints/$(5).sdc HANDOFF_CLOCKS=$(HANDOFF_CHECKS)/flat_$(2).clocks \
	$$(if [ $(4) = sta ]; then echo "$(STA) -no_splash -exit"; else echo "$(PNR_RUN)"; fi) flow/handoff_liberty.tcl
handoff_loop_check = HANDOFF_SDC=$(1) HANDOFF_CORNER=$(2) HANDOFF_REPORT=$(3) $(PNR_RUN) flow/handoff_loops.tcl

# VIEW BOUND
# The views as written sit in unbounded/ of the check folder, with their
# clock tree paths at the mean arrival in mean/. Each is read under every
# grade's SDC, with ideal and with propagated clocks, with the drive and
# load of the SDC and with each data input driven by the weak driver and
# each output loaded by the weak load (pF). The clock ports keep their
# driver, because with the weak one there the views read up to 0.15 ns
# above the block (BSYNC integration notes, Views against the block). A
# margin is the worst difference of its bit over all readings plus the
# guard. A bounded view may read no more than HANDOFF_BOUND above the flat
# block at any timed bit, nor more than HANDOFF_PESSIMISM below it at a
# data or scan bit.
HANDOFF_GRADES := func func_7p04
HANDOFF_UNBOUNDED = $(HANDOFF_CHECKS)/unbounded
HANDOFF_MEAN = $(HANDOFF_CHECKS)/mean
HANDOFF_BOUND := 0.01
HANDOFF_GUARD := 0.01
HANDOFF_PESSIMISM := 0.20
HANDOFF_WEAK_DRIVER := sg13g2_buf_1
HANDOFF_WEAK_LOAD := 0.050
export HANDOFF_WEAK_DRIVER HANDOFF_WEAK_LOAD

# The view bsync_$(2).lib of folder $(1) read by both tools under each
# grade, with the slacks and logs in folder $(3).
handoff_readback = for reader in layout sta; do for grade in $(HANDOFF_GRADES); do \
	$(call handoff_logged,$(call handoff_liberty_check,$(1)/bsync_$(2).lib,$(2),$(3),$$reader,$$grade),$(3)/liberty_$${reader}_$(2)$${grade:4}.log); \
	done; done

# Every reading of the views in folder $(1) at corner $(2), each against
# the flat block under the same SDC, drive and load.
handoff_readings = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,ideal propagated,$(foreach reader,layout sta,$(foreach weak,_ _weak, \
	--compare "$(grade) $(mode)" "$(if $(filter sta,$(reader)),OpenSTA,layout tool)$(comma) $(if $(filter _weak,$(weak)),weak drive,budgets)" \
	$(1)/view_$(reader)_$(2)$(subst func,,$(grade))_$(mode)$(filter _weak,$(weak)).ports \
	$(HANDOFF_CHECKS)/flat_$(2)$(subst func,,$(grade))$(filter _weak,$(weak)).ports))))

# Port slacks of the views in folder $(1) at corner $(2) against the flat
# block, into report $(3).
handoff_compare = python3 scripts/handoff_views.py --ports $(HANDOFF_CHECKS)/ports.txt --corner $(2) \
	--clocks $(HANDOFF_CHECKS)/flat_$(2).clocks $(call handoff_readings,$(1),$(2)) --out $(3)

# Margins from the readings of the views in mean/ at corner $(1), folded
# into the view $(2), with the table $(3).
handoff_margins = python3 scripts/handoff_bound.py --ports $(HANDOFF_CHECKS)/ports.txt --view-lib $(HANDOFF_MEAN)/bsync_$(1).lib \
	$(call handoff_readings,$(HANDOFF_MEAN),$(1)) --guard $(HANDOFF_GUARD) --corner $(1) --margins $(3) --out $(2)

handoff: handoff-views handoff-pins

# PINS AGAINST THE REFERENCE RELEASE
# Names, directions, shapes and the outline must equal those of the reference;
# antenna figures, which follow the wiring inside, are counted only.
LEF_PINS_1_1 := $(PIN_REFERENCE)

handoff-pins:
	python3 scripts/lef_pins.py --lef $(HANDOFF)/bsync.lef --compare $(LEF_PINS_1_1) | tee $(HANDOFF_CHECKS)/lef_pins.rpt

handoff-views: $(FLOW_OUT)/final/bsync.gds
	@for file in $(HANDOFF_FINAL); do [ -f $$file ] || { echo "handoff: no $$file"; exit 1; }; done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_CHECKS)/exceptions
	python3 scripts/handoff_wrapper.py --netlist $(FLOW_OUT)/final/bsync.v --top $(DESIGN_TOP) \
		--ports $(HANDOFF_CHECKS)/ports.txt --wrapper $(HANDOFF_CHECKS)/wrapper.v
	cp $(filter %.gds %.v %.spef,$(HANDOFF_FINAL)) $(HANDOFF)/

# VIEWS AND LOOPS
# The views come from the session under func.sdc, and the flat block is
# timed under each grade's SDC.
	for corner in $(HANDOFF_CORNERS); do \
		for grade in $(HANDOFF_GRADES); do \
			$(call handoff_logged,HANDOFF=$(HANDOFF) HANDOFF_CHECKS=$(HANDOFF_CHECKS) HANDOFF_CORNER=$$corner HANDOFF_SDC=constraints/$$grade.sdc \
				$(PNR_RUN) flow/handoff.tcl,$(HANDOFF_CHECKS)/views_$$corner$${grade:4}.log); \
			grep "^handoff: " $(HANDOFF_CHECKS)/views_$$corner$${grade:4}.log; \
		done; \
		$(call handoff_logged,$(call handoff_loop_check,$(FLOW_SDC),$$corner,$(HANDOFF)/bsync_loops_$$corner.rpt),$(HANDOFF_CHECKS)/loops_$$corner.log); \
		grep "^handoff_loops: " $(HANDOFF_CHECKS)/loops_$$corner.log; \
	done

# THE 142 MHZ GRADE
# The same layout under the functional constraints with clk_core at 7.04 ns,
# which the hand-off carries beside those of 6.25 ns.
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_logged,GRADE_CORNER=$$corner GRADE_SDC=constraints/func_7p04.sdc GRADE_PERIOD_NS=$(GRADE_PERIOD_NS) \
			GRADE_SDC_OUT=$(HANDOFF)/bsync_7p04.sdc \
			GRADE_REPORT=$(HANDOFF)/bsync_timing_7p04_$$corner.rpt $(PNR_RUN) flow/grade_timing.tcl,$(HANDOFF_CHECKS)/grade_$$corner.log); \
		grep "^grade_timing: " $(HANDOFF_CHECKS)/grade_$$corner.log; \
	done

# ABSTRACT AND LAYOUT
	$(call handoff_logged,$(call handoff_lef_check,$(HANDOFF)/bsync.lef,$(HANDOFF_CHECKS)/lef.rpt,$(HANDOFF_CHECKS)),$(HANDOFF_CHECKS)/lef.log)
	grep "^handoff_lef: " $(HANDOFF_CHECKS)/lef.log
	$(call handoff_logged,$(call handoff_gds_check,$(HANDOFF)/bsync.gds,$(HANDOFF_CHECKS)/gds.rpt),$(HANDOFF_CHECKS)/gds.log)
	cut -c1-160 $(HANDOFF_CHECKS)/gds.log

# TIMING VIEWS AGAINST THE FLAT BLOCK
# The view as written places the block's registers at the earliest and the
# latest clock arrival inside it, while the budgets count from the mean.
# Its clock tree paths are set to the mean arrival, the view is read back
# by both tools, the margins of every bit and check are folded into its
# arcs, and the bounded view is read back again and held to the bound.
	mkdir -p $(HANDOFF_MEAN)
	cp $(HANDOFF_CHECKS)/ports.txt $(HANDOFF_CHECKS)/wrapper.v $(HANDOFF_MEAN)/
	for corner in $(HANDOFF_CORNERS); do \
		python3 scripts/handoff_clock_tree.py --view-lib $(HANDOFF_UNBOUNDED)/bsync_$$corner.lib \
			--clocks $(HANDOFF_CHECKS)/flat_$$corner.clocks --out $(HANDOFF_MEAN)/bsync_$$corner.lib || exit 1; \
		$(call handoff_readback,$(HANDOFF_MEAN),$${corner},$(HANDOFF_MEAN)); \
		$(call handoff_compare,$(HANDOFF_MEAN),$${corner},$(HANDOFF_MEAN)/bsync_views_$$corner.rpt) || exit 1; \
		$(call handoff_margins,$${corner},$(HANDOFF)/bsync_$$corner.lib,$(HANDOFF)/bsync_margins_$$corner.rpt) || exit 1; \
		$(call handoff_readback,$(HANDOFF),$${corner},$(HANDOFF_CHECKS)); \
		$(call handoff_compare,$(HANDOFF_CHECKS),$${corner},$(HANDOFF)/bsync_views_$$corner.rpt) \
			--bound $(HANDOFF_BOUND) --pessimism $(HANDOFF_PESSIMISM) || exit 1; \
	done

# EXCEPTIONS LEFT OUT OF THE VIEWS
	drops=$$(python3 scripts/handoff_exceptions.py list --mode-sdc $(FLOW_SDC)) || exit 1; \
	for drop in $$drops; do \
		for corner in $(HANDOFF_CORNERS); do \
			$(call handoff_logged,HANDOFF_CHECKS=$(HANDOFF_CHECKS) HANDOFF_CORNER=$$corner HANDOFF_DROP=$$drop \
				$(PNR_RUN) flow/handoff_exception.tcl,$(HANDOFF_CHECKS)/exceptions/$${corner}_$$drop.log); \
		done; \
	done
	python3 scripts/handoff_exceptions.py compare --mode-sdc $(FLOW_SDC) --sdc constraints/*.sdc --handoff $(HANDOFF_UNBOUNDED) \
		--checks $(HANDOFF_CHECKS) $(addprefix --corner ,$(HANDOFF_CORNERS)) --out $(HANDOFF)/bsync_exceptions.rpt
	ls $(HANDOFF)

# CHECKS OF THE READ-BACK
# Each read-back gets a broken copy of its view and must refuse it with its
# own message: a LEF cut in half, a LEF with one pin on another layer (read
# back and compared with the 1.1 pins), the
# slow Liberty without dec_valid (read by both tools), the slow view as
# written, the slow view with its margins added twice and the bounded slow
# view with the setup constraint of dec_valid 0.05 ns lower (held to the
# bound), a view rewritten without the setup uncertainty of clk_core whose
# dec_valid setup moves with it (compared as the exceptions are), a GDS whose
# sg13g2_inv_1 has one more shape, constraints with a multicycle on the
# NCO phase loop, and for the 142 MHz timing a period of 3 ns and the
# 6.25 ns constraints named as 7.04 ns.
HANDOFF_BAD = $(HANDOFF_CHECKS)/bad

# A slow view read back by the layout tool under func.sdc, with both clock
# modes, and held to the bound.
handoff_bound_readback = $(call handoff_liberty_check,$(1),slow,$(HANDOFF_BAD),layout,func) && \
	python3 scripts/handoff_views.py --ports $(HANDOFF_CHECKS)/ports.txt --corner slow --clocks $(HANDOFF_CHECKS)/flat_slow.clocks \
		$(foreach mode,ideal propagated,--compare "func $(mode)" "layout tool$(comma) budgets" \
			$(HANDOFF_BAD)/view_layout_slow_$(mode).ports $(HANDOFF_CHECKS)/flat_slow.ports) \
		--out $(HANDOFF_BAD)/views_$(notdir $(1)).rpt --bound $(HANDOFF_BOUND) --pessimism $(HANDOFF_PESSIMISM)

# $(1) the broken input, $(2) the check, $(3) the message its log must hold.
define handoff_refused
	if $(2) > $(HANDOFF_BAD)/$(1).log 2>&1; then echo "test-handoff-checks: FAIL, $(1) passed"; exit 1; fi
	grep -q "$(3)" $(HANDOFF_BAD)/$(1).log || { echo "test-handoff-checks: FAIL, $(1) failed without '$(3)'"; tail -5 $(HANDOFF_BAD)/$(1).log; exit 1; }
	@echo "test-handoff-checks: $(1) refused: $$(grep -m1 "$(3)" $(HANDOFF_BAD)/$(1).log | cut -c1-150)"
endef

test-handoff-checks:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp $(HANDOFF_CHECKS)/ports.txt $(HANDOFF_CHECKS)/wrapper.v $(HANDOFF_BAD)/
	$(PYTHON_EXE) scripts/handoff_bad_views.py --handoff $(HANDOFF) --sdc $(FLOW_SDC) --as-written $(HANDOFF_UNBOUNDED)/bsync_slow.lib \
		--out $(HANDOFF_BAD)
	$(call handoff_refused,bsync_truncated.lef,$(call handoff_lef_check,$(HANDOFF_BAD)/bsync_truncated.lef,$(HANDOFF_BAD)/lef_truncated.rpt,$(HANDOFF_BAD)),ODB-0292)
	$(call handoff_refused,bsync_pin_layer.lef,$(call handoff_lef_check,$(HANDOFF_BAD)/bsync_pin_layer.lef,$(HANDOFF_BAD)/lef_pin_layer.rpt,$(HANDOFF_BAD)),handoff_lef: FAIL pin dec_valid)
	$(call handoff_refused,bsync_pin_layer.lef_pins,python3 scripts/lef_pins.py --lef $(HANDOFF_BAD)/bsync_pin_layer.lef --compare $(LEF_PINS_1_1),lef_pins: dec_valid shapes)
	$(call handoff_refused,bsync_slow_no_port.lib,$(call handoff_liberty_check,$(HANDOFF_BAD)/bsync_slow_no_port.lib,slow,$(HANDOFF_BAD),layout,func),ports wrong or missing)
	$(call handoff_refused,bsync_slow_no_port.lib_sta,$(call handoff_liberty_check,$(HANDOFF_BAD)/bsync_slow_no_port.lib,slow,$(HANDOFF_BAD),sta,func),ports wrong or missing)
	$(call handoff_refused,bsync_changed_cell.gds,$(call handoff_gds_check,$(HANDOFF_BAD)/bsync_changed_cell.gds,$(HANDOFF_BAD)/gds_changed_cell.rpt),handoff_gds: FAIL cell sg13g2_inv_1)
	$(call handoff_refused,bsync_slow_unbounded.lib,$(call handoff_bound_readback,$(HANDOFF_UNBOUNDED)/bsync_slow.lib),optimistic)
	python3 scripts/handoff_bound.py --ports $(HANDOFF_CHECKS)/ports.txt --view-lib $(HANDOFF)/bsync_slow.lib \
		$(call handoff_readings,$(HANDOFF_MEAN),slow) --guard $(HANDOFF_GUARD) \
		--corner slow --margins $(HANDOFF_BAD)/margins_twice.rpt --out $(HANDOFF_BAD)/bsync_slow_margins_twice.lib
	$(call handoff_refused,bsync_slow_margins_twice.lib,$(call handoff_bound_readback,$(HANDOFF_BAD)/bsync_slow_margins_twice.lib),more pessimistic than)
	$(call handoff_refused,bsync_slow_optimistic.lib,$(call handoff_bound_readback,$(HANDOFF_BAD)/bsync_slow_optimistic.lib),setup of dec_valid .* optimistic)
	mkdir -p $(HANDOFF_BAD)/uncertainty && cp -r $(HANDOFF_CHECKS)/exceptions $(HANDOFF_CHECKS)/flat_slow.ports $(HANDOFF_BAD)/uncertainty/
	line=$$(grep -n -m1 "^set_clock_uncertainty -setup .* clk_core" constraints/common.sdc | cut -d: -f1) && \
		cp $(HANDOFF_BAD)/bsync_slow_no_uncertainty.lib $(HANDOFF_BAD)/uncertainty/exceptions/slow_common_sdc_$$line.lib
	$(call handoff_refused,bsync_slow_no_uncertainty.lib,python3 scripts/handoff_exceptions.py compare --mode-sdc $(FLOW_SDC) --sdc constraints/*.sdc \
		--handoff $(HANDOFF_UNBOUNDED) --checks $(HANDOFF_BAD)/uncertainty --corner slow --out $(HANDOFF_BAD)/exceptions_uncertainty.rpt,FAIL clock uncertainty in the views)
	$(call handoff_refused,func_multicycle.sdc,$(call handoff_loop_check,$(HANDOFF_BAD)/func_multicycle.sdc,slow,$(HANDOFF_BAD)/loops_multicycle.rpt),handoff_loops: FAIL nco_phase)
	sed 's/^set core_period .*/set core_period 3.0/' $(FLOW_SDC) > $(HANDOFF_BAD)/func_3p0.sdc
	$(call handoff_refused,func_3p0.sdc,GRADE_CORNER=slow GRADE_SDC=$(HANDOFF_BAD)/func_3p0.sdc GRADE_PERIOD_NS=3.0 \
		GRADE_SDC_OUT=$(HANDOFF_BAD)/bsync_3p0.sdc GRADE_REPORT=$(HANDOFF_BAD)/timing_3p0.rpt $(PNR_RUN) flow/grade_timing.tcl,grade_timing: FAIL negative slack)
	$(call handoff_refused,func_6p25_as_7p04.sdc,GRADE_CORNER=slow GRADE_SDC=$(FLOW_SDC) GRADE_PERIOD_NS=$(GRADE_PERIOD_NS) \
		GRADE_SDC_OUT=$(HANDOFF_BAD)/bsync_wrong.sdc GRADE_REPORT=$(HANDOFF_BAD)/timing_wrong.rpt $(PNR_RUN) flow/grade_timing.tcl,grade_timing: FAIL clk_core is)
	@echo "test-handoff-checks: PASS, every read-back refused its broken input"

# MANIFEST
# MANIFEST_RUN names the run whose hand-off folder is listed, and
# MANIFEST_COMPARE an earlier release's manifest to mark the files against.
MANIFEST ?= runs/handoff_manifest.csv

manifest:
	@[ -n "$(MANIFEST_RUN)" ] || { echo "manifest: name the run with MANIFEST_RUN=..."; exit 1; }
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --run $(MANIFEST_RUN) --out $(MANIFEST) \
		$(if $(MANIFEST_COMPARE),--compare $(MANIFEST_COMPARE))

# A hand-off folder outside the checkout and its build folder must be
# refused, since the manifest's first line could not name it for the chip.
MANIFEST_BAD_DIR = $(abspath $(TMPDIR)/bsync_manifest_outside)
TMPDIR ?= /tmp

.PHONY: test-manifest
test-manifest:
	rm -rf $(MANIFEST_BAD_DIR) && mkdir -p $(MANIFEST_BAD_DIR)
	find $(HANDOFF) -maxdepth 1 -type f -exec cp {} $(MANIFEST_BAD_DIR)/ \;
	if python3 scripts/handoff_manifest.py --folder $(MANIFEST_BAD_DIR) --run test --out $(MANIFEST_BAD_DIR).csv \
		> $(MANIFEST_BAD_DIR).log 2>&1; then echo "test-manifest: FAIL, a folder outside the checkout passed"; exit 1; fi
	grep -q 'outside the checkout' $(MANIFEST_BAD_DIR).log \
		|| { echo "test-manifest: FAIL, the refusal did not name the cause"; exit 1; }
	rm -rf $(MANIFEST_BAD_DIR) $(MANIFEST_BAD_DIR).csv
	@echo "test-manifest: PASS, a folder outside the checkout was refused"
