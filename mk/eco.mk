# RELEASE 1.3: THE EVENT COUNTER CLEARS AS A METAL-ONLY ECO
# The 1.2 RTL (rtl/) and bench (tb/) stay as they are. Every change of
# release 1.3 to them is a patch in eco/, applied here to a copy under
# build/eco/src. The patched RTL is synthesized on its own, for the
# equivalence checks; the ECO stage starts from the 1.2 final database and
# writes the 1.3 layout to build/eco/flow.
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_SIGNOFF_CONFIG := signoff/bsync_eco.toml
include tools/eco.mk

.PHONY: eco-src eco-synth

# PATCHED SOURCES
# The copy is made again whenever a patch or a patched file changes content.
eco-src: $(ECO_OUT)/src.sha
	@if ! cmp -s $(ECO_OUT)/src.sha $(ECO_SRC)/.sha 2>/dev/null; then \
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && cp -r rtl tb tools $(ECO_SRC)/ && \
		cp -r tests/unit $(ECO_SRC)/tests/ && \
		for p in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$p || exit 1; done && \
		cp $(ECO_OUT)/src.sha $(ECO_SRC)/.sha && echo "eco-src: $(ECO_PATCHES) applied to $(ECO_SRC)"; \
	fi

$(ECO_OUT)/src.sha: FORCE
	@mkdir -p $(@D)
	@cat $(ECO_PATCHES) rtl/*.sv tb/*.sv tools/sim.mk $$(find tests/unit -type f | sort) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# UNIT BENCHES ON 1.3
# The north bench holds the configuration registers and the report unit, so
# it runs on the patched copy too, with the survivors' checks.
.PHONY: eco-unit
eco-unit: eco-src
	$(MAKE) -C $(ECO_SRC)/tests/unit north survivors

# PATCHED SYNTHESIS
# The same script and constraints as 1.2, on the patched copy. Its netlist
# is the reference of the ECO configuration's equivalence check.
eco-synth: eco-src
	$(MAKE) --no-print-directory synth FLOW_OUT=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"

ifneq ($(FLOW_OUT),$(ECO_FLOW))
# ECO SETTINGS
# New wires keep to Metal2 and Metal3. Via4 and above hold the 1.2 masks:
# no net with a wire there may change (the plan's Release 1.3 masks). The
# cells' functions are read from the typical Liberty.
ECO_LAYERS := Metal2-Metal3
ECO_HELD := Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
# New vias land on the cells' own Metal1 pins, so the Metal1 mask is held
# too: the GDS compare requires it unchanged.
ECO_MASKS_HELD := Metal1 $(ECO_HELD)
ECO_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_FINAL := $(ECO_FLOW)/final/bsync
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_EDITS := $(ECO_FLOW)/edits
ECO_START_FILES := $(addprefix $(FLOW_OUT)/final/bsync,.v .def .odb _slow.spef _fast.spef)

.PHONY: eco-edits eco-layout eco-routes eco-checks eco-equiv test-eco-equiv eco-handoff eco-manifest \
	eco-droop eco-antenna eco-picture eco-signoff

# SPARE CELL EDITS
# The 1.2 layout must equal release 1.2 before the ECO reads it.
eco-edits: $(ECO_EDITS)/edits.tcl

$(ECO_OUT)/edits.sha: FORCE
	@mkdir -p $(@D)
	@{ cat $(ECO_START_FILES) scripts/eco_clears.py scripts/cell_models.py scripts/power_units.py; \
		echo '$(ECO_HELD) $(ECO_LIBERTY)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_EDITS)/edits.tcl: $(ECO_OUT)/edits.sha
	$(MAKE) --no-print-directory baseline-1-2
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/eco_clears.py --netlist $(FLOW_OUT)/final/bsync.v --def $(FLOW_OUT)/final/bsync.def \
		--liberty $(ECO_LIBERTY) --held $(ECO_HELD) --tcl $@.new --used $(@D)/spares_used.csv \
		--nets $(@D)/changed_nets.txt --frozen $(@D)/frozen_nets.txt | tee $(@D)/eco_clears.log
	mv $@.new $@

# ECO STAGE
# From the 1.2 final database to the 1.3 one, in a folder of its own.
eco-layout: $(ECO_FINAL).gds

$(ECO_OUT)/layout.sha: $(ECO_EDITS)/edits.tcl FORCE
	@{ cat $(ECO_EDITS)/edits.tcl $(ECO_EDITS)/changed_nets.txt $(ECO_EDITS)/frozen_nets.txt flow/eco_clears.tcl \
		flow/libs.tcl flow/loop_slack.tcl tools/eco.mk $(ECO_ROUTING_HOOK) constraints/*.sdc $(ECO_START_FILES); \
		echo '$(ECO_LAYERS)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_FINAL).odb: $(ECO_OUT)/layout.sha
	rm -rf $(ECO_FLOW)/final $(ECO_REPORTS) && mkdir -p $(ECO_REPORTS)
	cp $(FLOW_OUT)/1_floorplan.def $(ECO_FLOW)/1_floorplan.def
	cp $(ECO_EDITS)/spares_used.csv $(ECO_REPORTS)/eco_spares_used.csv
	ECO_START=$(FLOW_OUT) ECO_EDITS=$(ECO_EDITS)/edits.tcl ECO_NETS=$(ECO_EDITS)/changed_nets.txt \
		ECO_FROZEN=$(ECO_EDITS)/frozen_nets.txt ECO_LAYERS=$(ECO_LAYERS) FLOW_OUT=$(ECO_FLOW) \
		$(PNR_RUN) flow/eco_clears.tcl > $(ECO_FLOW)/eco.log 2>&1 || { tail -20 $(ECO_FLOW)/eco.log; exit 1; }
	@grep "^eco:\|^stage" $(ECO_FLOW)/eco.log | cut -c1-200

$(ECO_FINAL).gds: $(ECO_FINAL).odb scripts/def2gds.py
	$(call def_to_gds,$(ECO_FINAL).def,$@)
	python3 scripts/eco_routes.py --before $(FLOW_OUT)/final/bsync.def --after $(ECO_FINAL).def \
		--changed $(ECO_EDITS)/changed_nets.txt --held $(ECO_HELD) --out $(ECO_REPORTS)/eco_routes.csv \
		| tee $(ECO_REPORTS)/eco_routes.rpt || { rm -f $@; exit 1; }

eco-routes: eco-layout
	python3 scripts/eco_routes.py --before $(FLOW_OUT)/final/bsync.def --after $(ECO_FINAL).def \
		--changed $(ECO_EDITS)/changed_nets.txt --held $(ECO_HELD) --out $(ECO_REPORTS)/eco_routes.csv

# THE PROJECT'S CHECKS ON THE 1.3 LAYOUT
# The targets of 1.2 run on the ECO folder, where no 1.2 stage can run.
eco_make = $(MAKE) --no-print-directory FLOW_OUT=$(ECO_FLOW)

eco-checks: eco-layout
	$(eco_make) checks
	$(eco_make) test-final-checks
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL).v SCAN_DIR=$(ECO_OUT)/scan
	$(MAKE) --no-print-directory xcheck BENCH_RTL="$(ECO_RTL)" XCHECK_DIR=$(ECO_OUT)/xcheck
	$(MAKE) --no-print-directory mask-compare MASK_BEFORE=$(FLOW_OUT)/final/bsync.gds MASK_AFTER=$(ECO_FINAL).gds \
		MASK_HELD="$(ECO_MASKS_HELD)" MASK_REPORT=$(ECO_REPORTS)/masks.csv
	$(MAKE) --no-print-directory spares-eco
	$(MAKE) --no-print-directory eco-clocks
	$(MAKE) --no-print-directory eco-paths
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ECO_FINAL).gds ANTENNA_DIR=$(ECO_OUT)/antenna

# CLOCK ARRIVALS
# Clock nets are fixed for the router, so every register's clock arrives as
# in 1.2 but for the coupling of new wires beside clock wires: at most
# 15 ps at either corner. A copy with one arrival 50 ps late must fail.
ECO_CLOCK_BOUND_NS := 0.015
clock_arrivals = ARRIVAL_BASE=$(1)/final/bsync ARRIVAL_CSV=$(1)/reports/clock_arrivals.csv \
	$(PNR_RUN) flow/clock_arrivals.tcl > $(1)/reports/clock_arrivals.log 2>&1 || { tail -5 $(1)/reports/clock_arrivals.log; exit 1; }

.PHONY: eco-clocks
eco-clocks: eco-layout
	@mkdir -p $(FLOW_OUT)/reports $(ECO_OUT)/bad_inputs
	$(call clock_arrivals,$(FLOW_OUT))
	$(call clock_arrivals,$(ECO_FLOW))
	python3 scripts/clock_compare.py --before $(FLOW_OUT)/reports/clock_arrivals.csv \
		--after $(ECO_FLOW)/reports/clock_arrivals.csv --bound-ns $(ECO_CLOCK_BOUND_NS) | tee $(ECO_REPORTS)/clock_compare.rpt
	awk -F, -v OFS=, 'NR == 2 { $$2 = $$2 + 0.050 } { print }' $(ECO_FLOW)/reports/clock_arrivals.csv > $(ECO_OUT)/bad_inputs/clock_arrivals.csv
	if python3 scripts/clock_compare.py --before $(FLOW_OUT)/reports/clock_arrivals.csv \
		--after $(ECO_OUT)/bad_inputs/clock_arrivals.csv --bound-ns $(ECO_CLOCK_BOUND_NS) > $(ECO_OUT)/bad_inputs/clock_compare.log; then \
		echo "eco-clocks: FAIL, an arrival 50 ps late passed"; exit 1; fi
	@echo "eco-clocks: a copy with one arrival 50 ps late failed as it must"

# NEW PATHS
# Worst setup and hold through the nets that the ECO rewired, in each mode at
# the slow and fast corners, one corner a session as sign-off times them.
# Copies of the logs with a hold slack of -10 ps and with a figure missing
# must fail.
ECO_PATHS_DIR := $(ECO_OUT)/paths

.PHONY: eco-paths
eco-paths: eco-layout
	@rm -rf $(ECO_PATHS_DIR) && mkdir -p $(ECO_PATHS_DIR)/bad
	for mode in func shift; do for corner in slow fast; do \
		CHECK_CORNER=$$corner CHECK_SDC=constraints/$$mode.sdc ECO_NETS=$(ECO_EDITS)/changed_nets.txt FLOW_OUT=$(ECO_FLOW) \
			$(PNR_RUN) flow/eco_paths.tcl > $(ECO_PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(ECO_PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/eco_paths.py $(ECO_PATHS_DIR)/*.log | tee $(ECO_REPORTS)/eco_paths.rpt
	cp $(ECO_PATHS_DIR)/*.log $(ECO_PATHS_DIR)/bad/
	sed -i 's/\(hold worst slack through the changed nets\) .*/\1 -0.010/' $(ECO_PATHS_DIR)/bad/func_fast.log
	if python3 scripts/eco_paths.py $(ECO_PATHS_DIR)/bad/*.log > $(ECO_PATHS_DIR)/bad/negative.rpt; then \
		echo "eco-paths: FAIL, a hold slack of -10 ps passed"; exit 1; fi
	if python3 scripts/eco_paths.py $$(ls $(ECO_PATHS_DIR)/*.log | grep -v func_slow) > $(ECO_PATHS_DIR)/bad/missing.rpt; then \
		echo "eco-paths: FAIL, a copy without the slow func figures passed"; exit 1; fi
	@echo "eco-paths: copies with a hold slack of -10 ps and with a figure missing failed as they must"

# EQUIVALENCE
# The 1.3 netlist against the patched RTL's synthesized netlist. The broken
# copy feeds one load of the sixth missed-burst bit from the seventh and
# must fail, with that counter named.
ECO_EQUIV_DIR := $(ECO_OUT)/equiv

eco-equiv: eco-layout eco-synth
	$(call run_netlist_equiv,$(ECO_FLOW)/synth/bsync.v,$(ECO_FINAL).v,$(ECO_EQUIV_DIR))

test-eco-equiv: eco-layout eco-synth
	@mkdir -p $(ECO_OUT)/bad_inputs
	python3 scripts/eco_bad_netlist.py --netlist $(ECO_FINAL).v --out $(ECO_OUT)/bad_inputs/bsync.v
	if $(call run_netlist_equiv,$(ECO_FLOW)/synth/bsync.v,$(ECO_OUT)/bad_inputs/bsync.v,$(ECO_OUT)/bad_inputs/equiv); then \
		echo "test-eco-equiv: FAIL, a netlist with a crossed counter bit passed"; exit 1; fi
	$(call netlist_equiv_differs,$(ECO_OUT)/bad_inputs/equiv,u_report.missed_bursts) \
		|| { echo "test-eco-equiv: FAIL, the check failed without naming the missed-burst counter"; exit 1; }
	@echo "test-eco-equiv: PASS, the crossed counter bit failed as it must"

# HAND-OFF
# The 1.3 views come from the ECO database, with the same read-back as 1.2.
# Ports and pins are frozen, so the 1.3 LEF's pins must equal the 1.2 LEF's.
# Its antenna figures may differ where the ECO rewired a port's net.
handoff: handoff-views eco-handoff

eco-handoff: eco-layout handoff-views
	$(eco_make) handoff-views
	python3 scripts/lef_pins.py --lef $(FLOW_OUT)/handoff/bsync.lef --write $(ECO_REPORTS)/lef_pins_1_2.csv \
		--source "the 1.2 LEF of $(FLOW_OUT)/handoff"
	python3 scripts/lef_pins.py --lef $(ECO_FLOW)/handoff/bsync.lef --compare $(ECO_REPORTS)/lef_pins_1_2.csv \
		--antenna-out $(ECO_REPORTS)/lef_antenna.csv | tee $(ECO_REPORTS)/lef_pins.rpt
	$(eco_make) test-handoff-checks

eco-manifest:
	$(eco_make) manifest MANIFEST=runs/handoff_manifest_1_3.csv

# DROOP
# The estimate on the ECO configuration's own sign-off run.
ECO_SIGNOFF_DIR := build/signoff/bsync-eco

eco-droop:
	$(eco_make) droop DROOP_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR)
	$(eco_make) test-droop DROOP_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR)

# PICTURE
# The islands in use and the counters, without fill.
ECO_PICTURE_AREA ?= 680 400 1320 760

eco-picture: eco-layout
	PICTURE_DEF=$(ECO_FINAL).def PICTURE_PNG=runs/bsync_eco_1_3.png PICTURE_AREA="$(ECO_PICTURE_AREA)" \
		PICTURE_USED=$(ECO_REPORTS)/eco_spares_used.csv QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash flow/eco_picture.tcl > $(ECO_OUT)/picture.log 2>&1

# SIGN-OFF OF THE ECO
# The command on the ECO configuration, then the project's checks on the
# 1.3 layout, its equivalence and the read-back of its views.
eco-signoff: eco-layout eco-synth eco-handoff
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -D flow=$(ECO_FLOW) -D start=$(FLOW_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-equiv || status=1; \
	$(MAKE) test-eco-equiv || status=1; \
	$(MAKE) eco-droop || status=1; \
	exit $$status
endif
