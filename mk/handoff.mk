# HAND-OFF VIEWS
# Views, loop reports and the read-back of every view come from the final
# layout. Each corner's views come from a session of their own. The hand-off
# folder holds the packet, its checks/ folder the logs and the files of the
# read-back.
HANDOFF ?= $(FLOW_OUT)/handoff
HANDOFF_CHECKS = $(HANDOFF)/checks
HANDOFF_CORNERS := slow fast
HANDOFF_FINAL = $(addprefix $(FLOW_OUT)/final/bsync,.odb .def .gds .v _slow.spef _fast.spef)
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
	$(if $(filter sta,$(4)),$(STA) -no_splash -exit,$(PNR_RUN)) flow/handoff_liberty.tcl
handoff_loop_check = HANDOFF_SDC=$(1) HANDOFF_CORNER=$(2) HANDOFF_REPORT=$(3) $(PNR_RUN) flow/handoff_loops.tcl

handoff: handoff-views handoff-pins

# PINS AGAINST RELEASE 1.1
# Names, directions, shapes and the outline must equal those of the 1.1 LEF;
# antenna figures, which follow the wiring inside, are counted only.
LEF_PINS_1_1 := $(PIN_TABLE)

handoff-pins:
	python3 scripts/lef_pins.py --lef $(HANDOFF)/bsync.lef --compare $(LEF_PINS_1_1) | tee $(HANDOFF_CHECKS)/lef_pins.rpt

handoff-views: $(FLOW_OUT)/final/bsync.gds
	@for file in $(HANDOFF_FINAL); do [ -f $$file ] || { echo "handoff: no $$file"; exit 1; }; done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_CHECKS)/exceptions
	python3 scripts/handoff_wrapper.py --netlist $(FLOW_OUT)/final/bsync.v --top $(DESIGN_TOP) \
		--ports $(HANDOFF_CHECKS)/ports.txt --wrapper $(HANDOFF_CHECKS)/wrapper.v
	cp $(filter %.gds %.v %.spef,$(HANDOFF_FINAL)) $(HANDOFF)/

# VIEWS AND LOOPS
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_logged,HANDOFF=$(HANDOFF) HANDOFF_CHECKS=$(HANDOFF_CHECKS) HANDOFF_CORNER=$$corner \
			$(PNR_RUN) flow/handoff.tcl,$(HANDOFF_CHECKS)/views_$$corner.log); \
		$(call handoff_logged,$(call handoff_loop_check,$(FLOW_SDC),$$corner,$(HANDOFF)/bsync_loops_$$corner.rpt),$(HANDOFF_CHECKS)/loops_$$corner.log); \
		grep "^handoff_loops: " $(HANDOFF_CHECKS)/loops_$$corner.log; \
	done

# THE 142 MHZ GRADE
# The same layout under the functional constraints with clk_core at 7.04 ns,
# which the hand-off carries beside those of 6.25 ns.
	sed 's/^set core_period .*/set core_period $(GRADE_PERIOD_NS)/' $(FLOW_SDC) > $(HANDOFF_CHECKS)/func_7p04.sdc
	grep -qx "set core_period $(GRADE_PERIOD_NS)" $(HANDOFF_CHECKS)/func_7p04.sdc || { echo "handoff: no core_period in $(FLOW_SDC)"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_logged,GRADE_CORNER=$$corner GRADE_SDC=$(HANDOFF_CHECKS)/func_7p04.sdc GRADE_PERIOD_NS=$(GRADE_PERIOD_NS) \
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
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_logged,$(call handoff_liberty_check,$(HANDOFF)/bsync_$$corner.lib,$$corner,$(HANDOFF_CHECKS),layout),$(HANDOFF_CHECKS)/liberty_layout_$$corner.log); \
		$(call handoff_logged,$(call handoff_liberty_check,$(HANDOFF)/bsync_$$corner.lib,$$corner,$(HANDOFF_CHECKS),sta),$(HANDOFF_CHECKS)/liberty_sta_$$corner.log); \
		python3 scripts/handoff_views.py --ports $(HANDOFF_CHECKS)/ports.txt --corner $$corner \
			--block $(HANDOFF_CHECKS)/flat_$$corner.ports --clocks $(HANDOFF_CHECKS)/flat_$$corner.clocks \
			--view "layout tool=$(HANDOFF_CHECKS)/view_layout_$$corner.ports" --view "OpenSTA=$(HANDOFF_CHECKS)/view_sta_$$corner.ports" \
			--out $(HANDOFF)/bsync_views_$$corner.rpt || exit 1; \
	done

# EXCEPTIONS LEFT OUT OF THE VIEWS
	drops=$$(python3 scripts/handoff_exceptions.py list --mode-sdc $(FLOW_SDC)) || exit 1; \
	for drop in $$drops; do \
		for corner in $(HANDOFF_CORNERS); do \
			$(call handoff_logged,HANDOFF_CHECKS=$(HANDOFF_CHECKS) HANDOFF_CORNER=$$corner HANDOFF_DROP=$$drop \
				$(PNR_RUN) flow/handoff_exception.tcl,$(HANDOFF_CHECKS)/exceptions/$${corner}_$$drop.log); \
		done; \
	done
	python3 scripts/handoff_exceptions.py compare --mode-sdc $(FLOW_SDC) --sdc constraints/*.sdc --handoff $(HANDOFF) \
		--checks $(HANDOFF_CHECKS) $(addprefix --corner ,$(HANDOFF_CORNERS)) --out $(HANDOFF)/bsync_exceptions.rpt
	ls $(HANDOFF)

# CHECKS OF THE READ-BACK
# Each read-back gets a broken copy of its view and must refuse it with its
# own message: a LEF cut in half, a LEF with one pin on another layer (read
# back and compared with the 1.1 pins), the
# slow Liberty without dec_valid (read by both tools), a GDS whose
# sg13g2_inv_1 has one more shape, constraints with a multicycle on the
# NCO phase loop, and for the 142 MHz timing a period of 3 ns and the
# 6.25 ns constraints named as 7.04 ns.
HANDOFF_BAD = $(HANDOFF_CHECKS)/bad

# $(1) the broken input, $(2) the check, $(3) the message its log must hold.
define handoff_refused
	if $(2) > $(HANDOFF_BAD)/$(1).log 2>&1; then echo "test-handoff-checks: FAIL, $(1) passed"; exit 1; fi
	grep -q "$(3)" $(HANDOFF_BAD)/$(1).log || { echo "test-handoff-checks: FAIL, $(1) failed without '$(3)'"; tail -5 $(HANDOFF_BAD)/$(1).log; exit 1; }
	@echo "test-handoff-checks: $(1) refused: $$(grep -m1 "$(3)" $(HANDOFF_BAD)/$(1).log | cut -c1-150)"
endef

test-handoff-checks:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp $(HANDOFF_CHECKS)/ports.txt $(HANDOFF_CHECKS)/wrapper.v $(HANDOFF_BAD)/
	$(PYTHON_EXE) scripts/handoff_bad_views.py --handoff $(HANDOFF) --sdc $(FLOW_SDC) --out $(HANDOFF_BAD)
	$(call handoff_refused,bsync_truncated.lef,$(call handoff_lef_check,$(HANDOFF_BAD)/bsync_truncated.lef,$(HANDOFF_BAD)/lef_truncated.rpt,$(HANDOFF_BAD)),ODB-0292)
	$(call handoff_refused,bsync_pin_layer.lef,$(call handoff_lef_check,$(HANDOFF_BAD)/bsync_pin_layer.lef,$(HANDOFF_BAD)/lef_pin_layer.rpt,$(HANDOFF_BAD)),handoff_lef: FAIL pin dec_valid)
	$(call handoff_refused,bsync_pin_layer.lef_pins,python3 scripts/lef_pins.py --lef $(HANDOFF_BAD)/bsync_pin_layer.lef --compare $(LEF_PINS_1_1),lef_pins: dec_valid shapes)
	$(call handoff_refused,bsync_slow_no_port.lib,$(call handoff_liberty_check,$(HANDOFF_BAD)/bsync_slow_no_port.lib,slow,$(HANDOFF_BAD),layout),ports wrong or missing)
	$(call handoff_refused,bsync_slow_no_port.lib_sta,$(call handoff_liberty_check,$(HANDOFF_BAD)/bsync_slow_no_port.lib,slow,$(HANDOFF_BAD),sta),ports wrong or missing)
	$(call handoff_refused,bsync_changed_cell.gds,$(call handoff_gds_check,$(HANDOFF_BAD)/bsync_changed_cell.gds,$(HANDOFF_BAD)/gds_changed_cell.rpt),handoff_gds: FAIL cell sg13g2_inv_1)
	$(call handoff_refused,func_multicycle.sdc,$(call handoff_loop_check,$(HANDOFF_BAD)/func_multicycle.sdc,slow,$(HANDOFF_BAD)/loops_multicycle.rpt),handoff_loops: FAIL nco_phase)
	sed 's/^set core_period .*/set core_period 3.0/' $(FLOW_SDC) > $(HANDOFF_BAD)/func_3p0.sdc
	$(call handoff_refused,func_3p0.sdc,GRADE_CORNER=slow GRADE_SDC=$(HANDOFF_BAD)/func_3p0.sdc GRADE_PERIOD_NS=3.0 \
		GRADE_SDC_OUT=$(HANDOFF_BAD)/bsync_3p0.sdc GRADE_REPORT=$(HANDOFF_BAD)/timing_3p0.rpt $(PNR_RUN) flow/grade_timing.tcl,grade_timing: FAIL negative slack)
	$(call handoff_refused,func_6p25_as_7p04.sdc,GRADE_CORNER=slow GRADE_SDC=$(FLOW_SDC) GRADE_PERIOD_NS=$(GRADE_PERIOD_NS) \
		GRADE_SDC_OUT=$(HANDOFF_BAD)/bsync_wrong.sdc GRADE_REPORT=$(HANDOFF_BAD)/timing_wrong.rpt $(PNR_RUN) flow/grade_timing.tcl,grade_timing: FAIL clk_core is)
	@echo "test-handoff-checks: PASS, every read-back refused its broken input"

# MANIFEST
# MANIFEST_RUN names the run whose hand-off folder is listed.
MANIFEST ?= runs/handoff_manifest.csv

manifest:
	@[ -n "$(MANIFEST_RUN)" ] || { echo "manifest: name the run with MANIFEST_RUN=..."; exit 1; }
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --run $(MANIFEST_RUN) --out $(MANIFEST)
