# DYNAMIC DROP
# Every input comes from one sign-off run: its power table, static drop,
# report and DEF. An older run without a layout folder takes the flow's DEF.
DROOP_SIGNOFF_DIR ?= build/signoff/bsync
DROOP_POWER = $(DROOP_SIGNOFF_DIR)/power/instances.tsv
DROOP_IR = $(DROOP_SIGNOFF_DIR)/ir
DROOP_REPORT = $(DROOP_SIGNOFF_DIR)/report.json
DROOP_DEF = $(firstword $(wildcard $(DROOP_SIGNOFF_DIR)/layout/final.def) $(FLOW_OUT)/final/bsync.def)
DROOP_COMB_EARLY ?= 0.25
DROOP_SLOW_CORNER := slow_1p08V_125C
DROOP_SLACK_FIGURE = setup_slack_func_$(DROOP_SLOW_CORNER)_ns
DROOP_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# The clock periods come from design.json. Its first clock, clk_core, is the
# reference that droop.py times the window against.
DROOP_CLOCKS := $(shell python3 -c 'import json; print(" ".join("--clock %s=%s" % (clock["port"], clock["period_ns"]) for clock in json.load(open("design.json"))["clocks"]))')
DROOP_MAP_OPTIONS = $(addprefix --lef ,$(GDS_LEFS)) --liberty $(DROOP_LIBERTY) \
	$(DROOP_CLOCKS) --comb-early $(DROOP_COMB_EARLY)
run_droop = python3 scripts/droop.py --power $(1) --report $(2) --ir $(DROOP_IR) --def $(DROOP_DEF) \
	--slow-corner $(DROOP_SLOW_CORNER) $(DROOP_MAP_OPTIONS) $(3)

.PHONY: power-map droop test-droop decap-targets droop-alpha droop-share

power-map:
	@mkdir -p $(FLOW_OUT)/reports
	python3 scripts/power_map.py --power $(DROOP_POWER) --def $(DROOP_DEF) $(DROOP_MAP_OPTIONS) \
		--out $(FLOW_OUT)/reports/power_map.csv

droop:
	@mkdir -p $(FLOW_OUT)/reports
	$(call run_droop,$(DROOP_POWER),$(DROOP_REPORT)) | tee $(FLOW_OUT)/reports/droop.rpt

# The estimate must fail on the same layout with every power figure four
# times as large, on a power table with a line cut short, and on a report
# without the setup slack. Doubled power stays under the bound on r16 and
# r17.
DROOP_BAD_DIR := $(FLOW_OUT)/bad_inputs/droop
test-droop:
	rm -rf $(DROOP_BAD_DIR) && mkdir -p $(DROOP_BAD_DIR)
	awk -F'\t' -v OFS='\t' -v CONVFMT=%.17g 'NR > 1 { for (i = 3; i <= 6; i++) $$i = $$i * 4 } { print }' $(DROOP_POWER) > $(DROOP_BAD_DIR)/raised.tsv
	awk -F'\t' -v OFS='\t' 'NR == 1000 { NF = 4 } { print }' $(DROOP_POWER) > $(DROOP_BAD_DIR)/cut.tsv
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"][sys.argv[2]]; \
		json.dump(report, open(sys.argv[3], "w"))' $(DROOP_REPORT) $(DROOP_SLACK_FIGURE) $(DROOP_BAD_DIR)/report.json
	$(call run_droop,$(DROOP_BAD_DIR)/raised.tsv,$(DROOP_REPORT)) > $(DROOP_BAD_DIR)/raised.rpt; \
		status=$$?; tail -1 $(DROOP_BAD_DIR)/raised.rpt; \
		[ $$status -eq 1 ] && grep -q "^droop: FAIL" $(DROOP_BAD_DIR)/raised.rpt \
		|| { echo "test-droop: FAIL, the raised power gave exit $$status"; exit 1; }
	$(call run_droop,$(DROOP_BAD_DIR)/cut.tsv,$(DROOP_REPORT)) > $(DROOP_BAD_DIR)/cut.rpt; \
		status=$$?; tail -1 $(DROOP_BAD_DIR)/cut.rpt; \
		[ $$status -eq 1 ] && grep -q "^droop: ERROR" $(DROOP_BAD_DIR)/cut.rpt \
		|| { echo "test-droop: FAIL, the cut table gave exit $$status"; exit 1; }
	$(call run_droop,$(DROOP_POWER),$(DROOP_BAD_DIR)/report.json) > $(DROOP_BAD_DIR)/report.rpt; \
		status=$$?; tail -1 $(DROOP_BAD_DIR)/report.rpt; \
		[ $$status -eq 1 ] && grep -q "^droop: ERROR.*$(DROOP_SLACK_FIGURE)" $(DROOP_BAD_DIR)/report.rpt \
		|| { echo "test-droop: FAIL, the report without its slack gave exit $$status"; exit 1; }
	@echo "test-droop: PASS, all three bad inputs failed as they must"

# DECAP TARGETS
# flow/decap_targets.csv is made from a named sign-off run:
# make decap-targets DECAP_RUN=r17 DROOP_SIGNOFF_DIR=...
DECAP_TARGET_OPTIONS = --targets $(DECAP_TARGETS) --target-pf $(DECAP_TARGET_PF) --run $(DECAP_RUN)
decap-targets:
	@[ -n "$(DECAP_RUN)" ] && [ -d "$(DROOP_SIGNOFF_DIR)" ] || { echo "decap-targets: set DECAP_RUN and DROOP_SIGNOFF_DIR"; exit 1; }
	$(call run_droop,$(DROOP_POWER),$(DROOP_REPORT),$(DECAP_TARGET_OPTIONS))

# The decap step reads the targets, so the global route stage runs again
# when they change.
$(FLOW_OUT)/10_global_route.sha: STAMP_INPUTS += flow/decap.tcl $(DECAP_TARGETS)

# MODEL PARAMETERS
# Stage delay of a fan-out-of-four inverter chain at the slow corner
# against supply, and the alpha-power law fitted to it.
KIT_ROOT := $(PDK_ROOT)/ihp-sg13g2
DROOP_ALPHA_DIR := $(FLOW_OUT)/droop_alpha
droop-alpha:
	rm -rf $(DROOP_ALPHA_DIR) && mkdir -p $(DROOP_ALPHA_DIR)
	sed -e 's|@MODELS@|$(KIT_ROOT)/libs.tech/ngspice/models|' -e 's|@CELLS@|$(KIT_ROOT)/libs.ref/sg13g2_stdcell/spice|' \
		-e 's|@OSDI@|$(KIT_ROOT)/libs.tech/ngspice/osdi|' scripts/alpha_power.sp > $(DROOP_ALPHA_DIR)/alpha_power.sp
	cd $(DROOP_ALPHA_DIR) && OMP_NUM_THREADS=1 ngspice -b alpha_power.sp > alpha_power.log 2>&1
	python3 scripts/alpha_fit.py $(DROOP_ALPHA_DIR)/alpha_power.log

# Share of the combinational charge whose cells can switch within the
# window after the clock edge, from a sign-off run's slow timing.
droop-share: PNR_THREADS = 4
droop-share:
	@mkdir -p $(FLOW_OUT)
	SHARE_DEF=$(DROOP_SIGNOFF_DIR)/layout/final.def SHARE_SPEF=$(DROOP_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
		SHARE_POWER=$(DROOP_SIGNOFF_DIR)/power/instances.tsv $(PNR_RUN) flow/early_share.tcl > $(FLOW_OUT)/early_share.log 2>&1 \
		|| { tail -5 $(FLOW_OUT)/early_share.log; exit 1; }
	grep "^early_share:" $(FLOW_OUT)/early_share.log
