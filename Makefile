SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# DESIGN
# design.json names the top and its sources once it exists.
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])' 2>/dev/null || echo bsync)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
SRAM_MASTERS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# FLOW
# The kit and the OpenROAD platform stand where the machine image puts them.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
FLOW_OUT ?= build/flow
FLOW_SDC := constraints/func.sdc
FLOW_SCRIPTS := flow/libs.tcl flow/loop_slack.tcl flow/settings.mk tools/tools.mk tools/layout_hooks.tcl scripts/scale_spef.py
include flow/settings.mk
include tools/tools.mk
FLOW_NETLIST = $(FLOW_OUT)/synth/bsync.v
export FLOW_OUT FLOW_SDC FLOW_NETLIST
SETTINGS := $(shell sed -n 's/^\([A-Z_]*\) =.*/\1/p' flow/settings.mk)
export $(SETTINGS)

.PHONY: synth floorplan place cts route final handoff checks signoff layout-picture equiv-final ci-flow ci-checks equiv check-floorplan test-flow picture clean-flow FORCE
synth: $(FLOW_OUT)/synth/bsync.v
floorplan: $(FLOW_OUT)/5_power.odb
place: $(FLOW_OUT)/8_detail_place.odb
	$(call check_floorplan,8_detail_place)
cts: $(FLOW_OUT)/9_cts.odb
route: $(FLOW_OUT)/11_detail_route.odb
final: $(FLOW_OUT)/final/bsync.gds
ci-flow: ci-checks check-floorplan test-flow

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes. Each stamp holds
# the hash of the stage's inputs and of the stage before it, and is rewritten
# only when that hash changes, so a fresh checkout of the same files redoes
# nothing that build/ already holds.
$(FLOW_OUT)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ cat $(STAMP_INPUTS); echo '$(STAMP_SETTINGS)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_OUT)/synth.sha: STAMP_INPUTS = $(RTL_FILES) constraints/*.sdc tools/synth.tcl tools/tools.mk
$(FLOW_OUT)/synth.sha: STAMP_SETTINGS = $(DESIGN_TOP) $(RTL_FILES) $(SYNTH_EFFORT) $(SYNTH_SETUP_MARGIN)

# SYNTHESIS
# The RTL is copied first, so that the equivalence check reads what synthesis read.
$(FLOW_OUT)/synth/bsync.v: $(FLOW_OUT)/synth.sha
	@rm -rf $(@D) && mkdir -p $(@D)
	cp --parents $(RTL_FILES) $(@D)
	$(SYNTH_RUN) $(@D) $(DESIGN_TOP) $(FLOW_SDC) $(addprefix $(@D)/,$(RTL_FILES)) > $(FLOW_OUT)/synth.log 2>&1
	@grep -E "FLOW-040|^cells|^area|worst slack" $(FLOW_OUT)/synth.log
	@mkdir -p $(FLOW_OUT)/reports
	@python3 scripts/count_cells.py $(@D)/cells.rpt | tee $(FLOW_OUT)/reports/synth.summary

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
stage_script = flow/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl
define stage_rules
$(FLOW_OUT)/$(1).sha: $(FLOW_OUT)/$(2).sha
$(FLOW_OUT)/$(1).sha: STAMP_INPUTS = $(call stage_script,$(1)) $(FLOW_SCRIPTS) constraints/*.sdc $(FLOW_OUT)/$(2).sha
$(FLOW_OUT)/$(1).sha: STAMP_SETTINGS = $(foreach name,$(SETTINGS),$(name)=$($(name)))
$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/$(1).sha $(3)
	$$(PNR_RUN) $(call stage_script,$(1)) > $(FLOW_OUT)/$(1).log 2>&1 || { tail -20 $(FLOW_OUT)/$(1).log; exit 1; }
	@grep -h "^floorplan:\|^macros:\|^pins:\|^power:\|^scan_swap:\|^scan_stitch:" $(FLOW_OUT)/$(1).log || true
	@tail -1 $(FLOW_OUT)/reports/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).summary
endef
$(eval $(call stage_rules,1_floorplan,synth,$(FLOW_OUT)/synth/bsync.v))
$(eval $(call stage_rules,2_macros,1_floorplan,$(FLOW_OUT)/1_floorplan.odb))
$(eval $(call stage_rules,3_pins,2_macros,$(FLOW_OUT)/2_macros.odb))
$(eval $(call stage_rules,4_scan_swap,3_pins,$(FLOW_OUT)/3_pins.odb))
$(eval $(call stage_rules,5_power,4_scan_swap,$(FLOW_OUT)/4_scan_swap.odb))
$(eval $(call stage_rules,6_global_place,5_power,$(FLOW_OUT)/5_power.odb))
$(eval $(call stage_rules,7_scan_stitch,6_global_place,$(FLOW_OUT)/6_global_place.odb))
$(eval $(call stage_rules,8_detail_place,7_scan_stitch,$(FLOW_OUT)/7_scan_stitch.odb))
$(eval $(call stage_rules,9_cts,8_detail_place,$(FLOW_OUT)/8_detail_place.odb))
$(eval $(call stage_rules,10_global_route,9_cts,$(FLOW_OUT)/9_cts.odb))
$(eval $(call stage_rules,11_detail_route,10_global_route,$(FLOW_OUT)/10_global_route.odb))
$(eval $(call stage_rules,12_eco,11_detail_route,$(FLOW_OUT)/11_detail_route.odb))
$(FLOW_OUT)/3_pins.sha: STAMP_INPUTS += $(PIN_REFERENCE)
$(FLOW_OUT)/8_detail_place.sha: STAMP_INPUTS += flow/spares.tcl
$(FLOW_OUT)/12_eco.sha: STAMP_INPUTS += flow/samplers.tcl

# GDS
# The kit's cell and SRAM layouts are merged in. The LEFs are those the
# layout read, the platform's copy where it has one.
PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
platform_copy = $(if $(wildcard $(PLATFORM_DIR)/lef/$(notdir $(1))),$(PLATFORM_DIR)/lef/$(notdir $(1)),$(1))
GDS_LEFS = $(foreach lef,$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef),$(call platform_copy,$(lef)))
GDS_LAYOUTS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)

def_to_gds = $(PYTHON_EXE) scripts/def2gds.py --def $(1) --lyt $(PLATFORM_DIR)/sg13g2.lyt \
	$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LAYOUTS)) --top $(DESIGN_TOP) --out $(2)

$(FLOW_OUT)/final/bsync.gds: $(FLOW_OUT)/12_eco.odb scripts/def2gds.py
	$(call def_to_gds,$(FLOW_OUT)/final/bsync.def,$@)

# FINAL CHECKS
# Clock insertion and skew, port registers against the mean arrival, clock
# pin slew, fanout of the clock and scan_en trees, the single-cycle loops
# and utilization, on the final layout at each corner; then the floorplan
# check.
checks: $(FLOW_OUT)/final/bsync.gds flow/final_checks.tcl
	for corner in slow typ fast; do \
		CHECK_CORNER=$$corner $(PNR_RUN) flow/final_checks.tcl > $(FLOW_OUT)/final_checks_$$corner.log 2>&1; \
		status=$$?; grep "^final_checks:" $(FLOW_OUT)/final_checks_$$corner.log; \
		[ $$status -eq 0 ] || { tail -5 $(FLOW_OUT)/final_checks_$$corner.log; exit 1; }; \
	done
	$(call check_floorplan,final/bsync)
	$(MAKE) clock-report

# SIGN-OFF
# From a clean checkout this builds every stage from synthesis to GDS. In a
# used tree the content stamps redo what changed. Both configurations sign
# off the one layout, side by side, and the project's own checks run even
# where they fail: the final timing and floorplan checks, the tests of the
# final checks, of the loop check and of the hand-off read-back, the scan
# shift through every chain of the final netlist, the four-state reset check,
# the lockstep run beside release 1.6 with its test and that of its interface
# rules, the unit proofs and the estimator's proof against it with their
# tests, the unit benches with their mutants, the cases outside the bench's
# run list and the tap register bench, each with its mutant, the area audit
# and the manifest's folder check with their tests, the droop estimate on
# sign-off's power and drop with its test, the timing correlation of the flow
# with sign-off and its test, the stricter antenna deck on the final GDS with
# its test, the current density of the grid with its test, the power of the
# final layout by the project's own script at 160 and at 142 MHz, kept as
# cross-checks of sign-off's, and the synchronizers' failure rate with its
# test, and the order in which the core reset reaches the SRAM hold and the
# logic ahead of the SRAMs, with its test. SIGNOFF_ARGS=--record renews the
# figures in runs/signoff.csv.
signoff: final handoff
	status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) test-clock-report || status=1; \
	$(MAKE) test-final-checks || status=1; \
	$(MAKE) test-loop-checks || status=1; \
	$(MAKE) test-handoff-checks || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_OUT)/final/bsync.v || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) formal || status=1; \
	$(MAKE) lockstep || status=1; \
	$(MAKE) test-lockstep || status=1; \
	$(MAKE) test-lockstep-rules || status=1; \
	$(MAKE) equiv-units || status=1; \
	$(MAKE) test-equiv-units || status=1; \
	$(MAKE) equiv-cordic || status=1; \
	$(MAKE) test-equiv-cordic || status=1; \
	$(MAKE) area-audit || status=1; \
	$(MAKE) test-area-audit || status=1; \
	$(MAKE) test-manifest || status=1; \
	$(MAKE) spares || status=1; \
	$(MAKE) -C tests/unit all survivors || status=1; \
	$(MAKE) bench-cases || status=1; \
	$(MAKE) test-bench-cases || status=1; \
	$(MAKE) tap-regs || status=1; \
	$(MAKE) test-tap-regs || status=1; \
	$(MAKE) droop || status=1; \
	$(MAKE) test-droop || status=1; \
	$(MAKE) timing-correlation || status=1; \
	$(MAKE) test-timing-correlation || status=1; \
	$(MAKE) antenna-strict || status=1; \
	$(MAKE) test-antenna-strict || status=1; \
	$(MAKE) em-check || status=1; \
	$(MAKE) test-em-check || status=1; \
	$(MAKE) power-stage STAGE=final ACTIVITY=gate || status=1; \
	$(MAKE) power-grade || status=1; \
	$(MAKE) test-power-grade || status=1; \
	$(MAKE) mtbf || status=1; \
	$(MAKE) test-mtbf || status=1; \
	$(MAKE) reset-order || status=1; \
	$(MAKE) test-reset-order || status=1; \
	exit $$status

# CI CHECKS
# Unconstrained endpoints, names that match nothing, illegal macros and
# unconnected supplies fail the run, in both modes.
ci-checks: $(FLOW_OUT)/7_scan_stitch.odb
	for sdc in constraints/func.sdc constraints/shift.sdc; do \
		CHECK_STAGE=7_scan_stitch CHECK_SDC=$$sdc $(PNR_RUN) flow/ci_checks.tcl > $(FLOW_OUT)/ci_checks_$$(basename $$sdc .sdc).log 2>&1 \
			|| { grep "ci_checks:" $(FLOW_OUT)/ci_checks_$$(basename $$sdc .sdc).log; exit 1; }; \
		grep "ci_checks:" $(FLOW_OUT)/ci_checks_$$(basename $$sdc .sdc).log; \
	done

# A placed DEF, with its chains, against the floorplan DEF. The settings go
# as make has them, so that one given on the command line is checked too.
check_floorplan = python3 scripts/check_floorplan.py --settings flow/settings.mk \
	$(foreach name,$(SETTINGS),--setting '$(name)=$($(name))') $(if $(PIN_REFERENCE),--pin-reference $(PIN_REFERENCE)) \
	--floorplan $(FLOW_OUT)/1_floorplan.def --placed $(FLOW_OUT)/$(1).def
check-floorplan: $(FLOW_OUT)/7_scan_stitch.odb
	$(call check_floorplan,7_scan_stitch)

# EQUIVALENCE
EQUIV_DIR := $(FLOW_OUT)/equiv
EQUIV_NETLIST := $(FLOW_OUT)/7_scan_stitch.v
equiv: ci-flow
	$(run_equiv)

# The final netlist, fill left out, against the same RTL.
equiv-final: $(FLOW_OUT)/final/bsync.gds
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_OUT)/final/bsync.v EQUIV_DIR=$(FLOW_OUT)/equiv_final

# TESTS AND PICTURE
test-flow:
	python3 -m pytest -q tests/test_check_floorplan.py

picture: $(FLOW_OUT)/8_detail_place.odb
	mkdir -p runs
	PICTURE_DEF=$(FLOW_OUT)/8_detail_place.def PICTURE_PNG=runs/bsync_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1

layout-picture: $(FLOW_OUT)/final/bsync.gds
	PICTURE_DEF=$(FLOW_OUT)/final/bsync.def PICTURE_PNG=runs/bsync_layout.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/picture.tcl > $(FLOW_OUT)/layout_picture.log 2>&1

clean-flow:
	rm -rf $(FLOW_OUT)

FORCE:

-include mk/*.mk
