# RELEASE 1.1: THE MISSED-BURST COUNTER AS A FUNCTIONAL ECO
# The 1.0 RTL and bench stay as they are. Every change of release 1.1 to
# them is a patch in eco/, applied here to a copy under build/. The patched
# RTL is synthesized on its own; the ECO stage then starts from the 1.0
# final database and writes the 1.1 layout to its own folder.
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: eco-src eco-synth

# PATCHED SOURCES
# The copy is made again whenever a patch or a patched file changes content.
eco-src: $(ECO_OUT)/src.sha
	@if ! cmp -s $(ECO_OUT)/src.sha $(ECO_SRC)/.sha 2>/dev/null; then \
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
		for p in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$p || exit 1; done && \
		cp $(ECO_OUT)/src.sha $(ECO_SRC)/.sha && echo "eco-src: $(ECO_PATCHES) applied to $(ECO_SRC)"; \
	fi

$(ECO_OUT)/src.sha: FORCE
	@mkdir -p $(@D)
	@cat $(ECO_PATCHES) rtl/*.sv tb/*.sv | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# PATCHED SYNTHESIS
# The same script and constraints as 1.0, on the patched copy.
eco-synth: eco-src
	$(MAKE) --no-print-directory synth FLOW_OUT=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"

ifneq ($(FLOW_OUT),$(ECO_FLOW))
# PATCH NETLIST
# The gates that the ECO adds are synthesized alone, with the script and
# library of 1.0, and listed for the ECO stage under the register names of
# the patched RTL's synthesis.
ECO_PATCH_DIR := $(ECO_OUT)/patch
ECO_PATCH_SOURCES := flow/eco/missed_bursts.sv flow/eco/missed_bursts.sdc
ECO_PATCH_TCL := $(ECO_PATCH_DIR)/patch.tcl

.PHONY: eco-picture eco-patch eco-layout eco-checks eco-equiv test-eco-equiv eco-handoff eco-manifest eco-signoff handoff

eco-patch: $(ECO_PATCH_TCL)

$(ECO_OUT)/patch.sha: eco-synth FORCE
	@{ cat $(ECO_PATCH_SOURCES) tools/synth.tcl tools/tools.mk scripts/eco_patch.py $(ECO_FLOW)/synth/bsync.v; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_PATCH_TCL): $(ECO_OUT)/patch.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) missed_bursts_patch flow/eco/missed_bursts.sdc flow/eco/missed_bursts.sv > $(ECO_OUT)/patch.log 2>&1 \
		|| { tail -20 $(ECO_OUT)/patch.log; exit 1; }
	python3 scripts/eco_patch.py --patch $(@D)/bsync.v --top missed_bursts_patch --design $(ECO_FLOW)/synth/bsync.v \
		--scope u_report --prefix eco_missed_ --out $@

# ECO STAGE
# From the 1.0 final database to the 1.1 one, in a folder of its own. It
# runs again when the 1.0 layout, the patch or the script changes content.
ECO_FINAL := $(ECO_FLOW)/final/bsync
ECO_STAGE_INPUTS := flow/eco_missed_bursts.tcl flow/libs.tcl flow/loop_slack.tcl flow/settings.mk constraints/*.sdc \
	$(ECO_PATCH_TCL) $(addprefix $(FLOW_OUT)/final/bsync,.def _slow.spef _fast.spef)

eco-layout: $(ECO_FINAL).gds

$(ECO_OUT)/layout.sha: $(FLOW_OUT)/final/bsync.gds $(ECO_PATCH_TCL) FORCE
	@{ cat $(ECO_STAGE_INPUTS); echo '$(STAMP_SETTINGS_ALL)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
STAMP_SETTINGS_ALL = $(foreach name,$(SETTINGS),$(name)=$($(name)))

$(ECO_FINAL).odb: $(ECO_OUT)/layout.sha
	rm -rf $(ECO_FLOW)/final $(ECO_FLOW)/reports && mkdir -p $(ECO_FLOW)/reports
	cp $(FLOW_OUT)/1_floorplan.def $(ECO_FLOW)/1_floorplan.def
	ECO_START=$(FLOW_OUT) ECO_PATCH=$(ECO_PATCH_TCL) FLOW_OUT=$(ECO_FLOW) \
		$(PNR_RUN) flow/eco_missed_bursts.tcl > $(ECO_FLOW)/eco.log 2>&1 || { tail -20 $(ECO_FLOW)/eco.log; exit 1; }
	@grep "^eco:\|^stage" $(ECO_FLOW)/eco.log | cut -c1-200

$(ECO_FINAL).gds: $(ECO_FINAL).odb scripts/def2gds.py
	$(call def_to_gds,$(ECO_FINAL).def,$@)

# THE PROJECT'S CHECKS ON THE 1.1 LAYOUT
# The targets of 1.0 run on the ECO folder, where no 1.0 stage can run.
eco_make = $(MAKE) --no-print-directory FLOW_OUT=$(ECO_FLOW)

eco-checks: eco-layout
	$(eco_make) checks
	$(eco_make) test-final-checks
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL).v SCAN_DIR=$(ECO_OUT)/scan
	$(MAKE) --no-print-directory xcheck BENCH_RTL="$(ECO_RTL)" XCHECK_DIR=$(ECO_OUT)/xcheck

# PICTURE
# The region of the new cells, without wires and fill: counter flops in
# green, the other new cells in yellow.
ECO_PICTURE_AREA ?= 1120 510 1470 710

eco-picture: eco-layout
	PICTURE_DEF=$(ECO_FINAL).def PICTURE_PNG=runs/bsync_eco.png PICTURE_AREA="$(ECO_PICTURE_AREA)" QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash flow/eco_picture.tcl > $(ECO_OUT)/picture.log 2>&1

# HAND-OFF
# The 1.1 views come from the ECO database, with the same read-back as 1.0.
# Ports and pins are frozen, so the 1.1 LEF must equal the 1.0 LEF; a copy
# with one pin moved to another layer must differ.
handoff: handoff-views eco-handoff

eco-handoff: eco-layout handoff-views
	$(eco_make) handoff-views
	cmp $(FLOW_OUT)/handoff/bsync.lef $(ECO_FLOW)/handoff/bsync.lef
	@awk '!done && /^ *LAYER Metal[0-9] ;$$/ { sub(/Metal[0-9]/, "TopMetal1"); done = 1 } { print }' \
		$(ECO_FLOW)/handoff/bsync.lef > $(ECO_OUT)/bsync_bad.lef
	@if cmp -s $(FLOW_OUT)/handoff/bsync.lef $(ECO_OUT)/bsync_bad.lef; then \
		echo "eco-handoff: FAIL, a LEF with a pin on another layer compared equal"; exit 1; fi
	@echo "eco-handoff: the 1.1 LEF equals the 1.0 LEF"

eco-manifest:
	$(eco_make) manifest MANIFEST=runs/handoff_manifest_1_1.csv

# SIGN-OFF OF THE ECO
# The command on the ECO configuration, then the project's checks on the
# 1.1 layout, its equivalence, the read-back of its views and the mutant
# proofs on the patched RTL.
ECO_SIGNOFF_CONFIG := signoff/bsync_eco.toml

eco-signoff: eco-layout eco-handoff
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -D flow=$(ECO_FLOW) -D start=$(FLOW_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-equiv || status=1; \
	$(MAKE) test-eco-equiv || status=1; \
	$(eco_make) test-handoff-checks || status=1; \
	$(MAKE) formal || status=1; \
	exit $$status

# EQUIVALENCE
# The ECO netlist against the patched RTL's synthesized netlist. The broken
# copy reads bit 3 of the count into bit 4 of the read data and must fail.
ECO_EQUIV_DIR := $(ECO_OUT)/equiv

eco-equiv: eco-layout
	$(call run_netlist_equiv,$(ECO_FLOW)/synth/bsync.v,$(ECO_FINAL).v,$(ECO_EQUIV_DIR))

test-eco-equiv: eco-layout
	@mkdir -p $(ECO_OUT)/bad_inputs
	python3 scripts/eco_bad_netlist.py --netlist $(ECO_FINAL).v --out $(ECO_OUT)/bad_inputs/bsync.v
	if $(call run_netlist_equiv,$(ECO_FLOW)/synth/bsync.v,$(ECO_OUT)/bad_inputs/bsync.v,$(ECO_OUT)/bad_inputs/equiv); then \
		echo "test-eco-equiv: FAIL, a netlist with a swapped count bit passed"; exit 1; fi
	@echo "test-eco-equiv: PASS, the swapped count bit failed as it must"
endif
