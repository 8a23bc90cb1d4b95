# DYNAMIC DROP
# Every input comes from one sign-off run: its power table, static drop,
# report, DEF, fast parasitics and workload activity. An older run without a
# layout folder takes the flow's DEF.
DROOP_SIGNOFF_DIR ?= build/signoff/bsync
DROOP_POWER = $(DROOP_SIGNOFF_DIR)/power/instances.tsv
DROOP_IR = $(DROOP_SIGNOFF_DIR)/ir
DROOP_REPORT = $(DROOP_SIGNOFF_DIR)/report.json
DROOP_ACTIVITY = $(DROOP_SIGNOFF_DIR)/activity/activity.tcl
DROOP_DEF = $(firstword $(wildcard $(DROOP_SIGNOFF_DIR)/layout/final.def) $(FLOW_OUT)/final/bsync.def)
DROOP_COMB_EARLY ?= 0.25
DROOP_SLOW_CORNER := slow_1p08V_125C
DROOP_FAST_CORNER := fast_1p32V_m40C
DROOP_SLACK_FIGURE = setup_slack_func_$(DROOP_SLOW_CORNER)_ns
DROOP_HOLD_FIGURE = hold_slack_func_$(DROOP_FAST_CORNER)_ns
DROOP_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# The clock periods come from design.json. Its first clock, clk_core, is the
# reference that droop.py times the window against.
DROOP_CLOCKS := $(shell python3 -c 'import json; print(" ".join("--clock %s=%s" % (clock["port"], clock["period_ns"]) for clock in json.load(open("design.json"))["clocks"]))')
DROOP_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
DROOP_MAP_OPTIONS = $(addprefix --lef ,$(GDS_LEFS)) --liberty $(DROOP_LIBERTY) \
	$(DROOP_CLOCKS) --comb-early $(DROOP_COMB_EARLY)

# SRAM CHARGE AND FAST CORNER
# Both are made again when the sign-off run or their scripts change.
DROOP_OUT = $(FLOW_OUT)/droop
DROOP_SRAM_CHARGE = $(DROOP_OUT)/sram_charge.csv
DROOP_FAST_POWER = $(DROOP_OUT)/power_fast.tsv
DROOP_FAST_TIMING = $(DROOP_OUT)/timing_fast.tsv
DROOP_SIGNOFF_INPUTS = $(DROOP_POWER) $(DROOP_ACTIVITY) $(DROOP_DEF) $(DROOP_SIGNOFF_DIR)/parasitics/$(DROOP_FAST_CORNER).spef
DROOP_SRAM_VIEWS := --view typ=typ_1p20V_25C --view slow=slow_1p08V_125C --view fast=fast_1p32V_m55C
# The layout tool gives a register's clock pin half the internal power that
# OpenROAD and sign-off give, so OpenROAD reports the fast corner's power.
DROOP_POWER_RUN := openroad -exit -no_splash -threads 4

$(DROOP_OUT)/inputs.sha: STAMP_INPUTS = flow/droop_power.tcl scripts/sram_charge.py
$(DROOP_OUT)/inputs.sha: STAMP_SETTINGS = $(shell stat -L -c '%n %s %Y' $(abspath $(DROOP_SIGNOFF_INPUTS)))

$(DROOP_SRAM_CHARGE): $(DROOP_OUT)/inputs.sha $(DROOP_SIGNOFF_INPUTS)
	python3 scripts/sram_charge.py --power $(DROOP_POWER) --activity $(DROOP_ACTIVITY) \
		--liberty-dir $(KIT_REF)/sg13g2_sram/lib $(DROOP_SRAM_VIEWS) --period-ns $(DROOP_PERIOD) --out $@ \
		> $(DROOP_OUT)/sram_charge.log || { cat $(DROOP_OUT)/sram_charge.log; exit 1; }
	grep "^sram_charge:" $(DROOP_OUT)/sram_charge.log

$(DROOP_FAST_POWER) $(DROOP_FAST_TIMING) &: $(DROOP_OUT)/inputs.sha $(DROOP_SIGNOFF_INPUTS)
	DROOP_CORNER=fast DROOP_SIGNOFF_DIR=$(DROOP_SIGNOFF_DIR) DROOP_DEF=$(DROOP_DEF) DROOP_POWER_DIR=$(DROOP_OUT) \
		$(DROOP_POWER_RUN) flow/droop_power.tcl > $(DROOP_OUT)/power_fast.log 2>&1 \
		|| { tail -20 $(DROOP_OUT)/power_fast.log; exit 1; }
	grep "^droop_power:" $(DROOP_OUT)/power_fast.log

DROOP_INPUTS = $(DROOP_SRAM_CHARGE) $(DROOP_FAST_POWER) $(DROOP_FAST_TIMING)
# run_droop(power table, report, more options, SRAM charge table, fast power table)
run_droop = python3 scripts/droop.py --power $(1) --report $(2) --ir $(DROOP_IR) --def $(DROOP_DEF) \
	--slow-corner $(DROOP_SLOW_CORNER) --fast-corner $(DROOP_FAST_CORNER) $(DROOP_MAP_OPTIONS) \
	--sram-charge $(or $(4),$(DROOP_SRAM_CHARGE)) --fast-power $(or $(5),$(DROOP_FAST_POWER)) \
	--fast-timing $(DROOP_FAST_TIMING) $(3)

.PHONY: power-map droop test-droop decap-targets droop-alpha droop-alpha-fast droop-share sram-charge droop-power

sram-charge: $(DROOP_SRAM_CHARGE)
droop-power: $(DROOP_FAST_POWER) $(DROOP_FAST_TIMING)

power-map:
	@mkdir -p $(FLOW_OUT)/reports
	python3 scripts/power_map.py --power $(DROOP_POWER) --def $(DROOP_DEF) $(DROOP_MAP_OPTIONS) \
		--out $(FLOW_OUT)/reports/power_map.csv

droop: $(DROOP_INPUTS)
	@mkdir -p $(FLOW_OUT)/reports
	$(call run_droop,$(DROOP_POWER),$(DROOP_REPORT)) | tee $(FLOW_OUT)/reports/droop.rpt

# The estimate must fail at the slow corner on the same layout with every
# power figure four times as large, and with every SRAM charge eight times
# as large; at the fast corner with every fast power figure four times as
# large; and with an ERROR on a power table with a line cut short and on a
# report without the setup or the hold slack. Doubled power stays under the
# slow bound on r16 and r17.
DROOP_BAD_DIR := $(FLOW_OUT)/bad_inputs/droop
# expect_droop(name, status, pattern, what): the run wrote name.rpt, ended
# with that status and printed a line that matches.
expect_droop = status=$$?; tail -1 $(DROOP_BAD_DIR)/$(1).rpt; \
	[ $$status -eq $(2) ] && grep -q "$(3)" $(DROOP_BAD_DIR)/$(1).rpt \
	|| { echo "test-droop: FAIL, $(4) gave exit $$status"; exit 1; }
test-droop: $(DROOP_INPUTS)
	rm -rf $(DROOP_BAD_DIR) && mkdir -p $(DROOP_BAD_DIR)
	awk -F'\t' -v OFS='\t' -v CONVFMT=%.17g 'NR > 1 { for (i = 3; i <= 6; i++) $$i = $$i * 4 } { print }' $(DROOP_POWER) > $(DROOP_BAD_DIR)/raised.tsv
	awk -F, -v OFS=, -v CONVFMT=%.17g 'NR > 1 { for (i = 10; i <= 16; i++) $$i = $$i * 8 } { print }' $(DROOP_SRAM_CHARGE) > $(DROOP_BAD_DIR)/sram.csv
	awk -F'\t' -v OFS='\t' -v CONVFMT=%.17g 'NR > 1 { for (i = 3; i <= 6; i++) $$i = $$i * 4 } { print }' $(DROOP_FAST_POWER) > $(DROOP_BAD_DIR)/fast.tsv
	awk -F'\t' -v OFS='\t' 'NR == 1000 { NF = 4 } { print }' $(DROOP_POWER) > $(DROOP_BAD_DIR)/cut.tsv
	for figure in $(DROOP_SLACK_FIGURE) $(DROOP_HOLD_FIGURE); do \
		python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"][sys.argv[2]]; \
			json.dump(report, open(sys.argv[3], "w"))' $(DROOP_REPORT) $$figure $(DROOP_BAD_DIR)/$$figure.json || exit 1; \
	done
	$(call run_droop,$(DROOP_BAD_DIR)/raised.tsv,$(DROOP_REPORT)) > $(DROOP_BAD_DIR)/raised.rpt; \
		$(call expect_droop,raised,1,^droop: FAIL $(DROOP_SLOW_CORNER),the raised power)
	$(call run_droop,$(DROOP_POWER),$(DROOP_REPORT),,$(DROOP_BAD_DIR)/sram.csv) > $(DROOP_BAD_DIR)/sram.rpt; \
		$(call expect_droop,sram,1,^droop: FAIL $(DROOP_SLOW_CORNER),the raised SRAM charge)
	$(call run_droop,$(DROOP_POWER),$(DROOP_REPORT),,,$(DROOP_BAD_DIR)/fast.tsv) > $(DROOP_BAD_DIR)/fast.rpt; \
		$(call expect_droop,fast,1,^droop: FAIL $(DROOP_FAST_CORNER),the raised fast power)
	$(call run_droop,$(DROOP_BAD_DIR)/cut.tsv,$(DROOP_REPORT)) > $(DROOP_BAD_DIR)/cut.rpt; \
		$(call expect_droop,cut,1,^droop: ERROR,the cut table)
	$(call run_droop,$(DROOP_POWER),$(DROOP_BAD_DIR)/$(DROOP_SLACK_FIGURE).json) > $(DROOP_BAD_DIR)/setup.rpt; \
		$(call expect_droop,setup,1,^droop: ERROR.*$(DROOP_SLACK_FIGURE),the report without its setup slack)
	$(call run_droop,$(DROOP_POWER),$(DROOP_BAD_DIR)/$(DROOP_HOLD_FIGURE).json) > $(DROOP_BAD_DIR)/hold.rpt; \
		$(call expect_droop,hold,1,^droop: ERROR.*$(DROOP_HOLD_FIGURE),the report without its hold slack)
	@echo "test-droop: PASS, all six bad inputs failed as they must"

# LEVERS
# What each lever gives the fast-corner verdict on one sign-off run: other
# hold slacks, twice the cuts on Via2 to Via4 and on TopVia1 of the rail
# stacks, half the strap pitch east of x = 1,000 um, fewer registers' charge
# in the named regions, a cap on every region's cell utilization, more decap
# in the named regions, and the hold slack with the TopVia1 cuts and the
# density cap. The plan's tables of releases 1.5 and 1.6 come from r44's and
# r51's files.
DROOP_LEVER_REGIONS ?= c11r05 c02r07
DROOP_LEVER_OPTIONS = $(addprefix --region ,$(DROOP_LEVER_REGIONS)) --hold-ns 0.10 --hold-ns 0.12 --hold-ns 0.15 \
	--hold-ns 0.18 --register-factor 0.75 --register-factor 0.5 --cut-layers Via2,Via3,Via4 --cut-layers TopVia1 \
	--density-cap 0.75 --density-cap 0.65 --decap-pf 20 --decap-pf 40 --combine-hold-ns 0.10 --combine topcuts,density
.PHONY: droop-levers
droop-levers: $(DROOP_INPUTS)
	@mkdir -p $(FLOW_OUT)/reports
	$(subst scripts/droop.py,scripts/droop_levers.py,$(call run_droop,$(DROOP_POWER),$(DROOP_REPORT),$(DROOP_LEVER_OPTIONS))) \
		| tee $(FLOW_OUT)/reports/droop_levers.rpt

# DECAP TARGETS
# flow/decap_targets.csv is made from a named sign-off run:
# make decap-targets DECAP_RUN=r17 DROOP_SIGNOFF_DIR=...
DECAP_TARGET_OPTIONS = --targets $(DECAP_TARGETS) --target-pf $(DECAP_TARGET_PF) --run $(DECAP_RUN)
decap-targets: $(DROOP_INPUTS)
	@[ -n "$(DECAP_RUN)" ] && [ -d "$(DROOP_SIGNOFF_DIR)" ] || { echo "decap-targets: set DECAP_RUN and DROOP_SIGNOFF_DIR"; exit 1; }
	$(call run_droop,$(DROOP_POWER),$(DROOP_REPORT),$(DECAP_TARGET_OPTIONS))

# The decap step reads the targets, so the global route stage runs again
# when they change.
$(FLOW_OUT)/10_global_route.sha: STAMP_INPUTS += flow/decap.tcl $(DECAP_TARGETS)

# MODEL PARAMETERS
# Stage delay of a fan-out-of-four inverter chain against supply, at the
# slow corner and at the fast one, and the alpha-power law fitted to each.
KIT_ROOT := $(PDK_ROOT)/ihp-sg13g2
DROOP_ALPHA_DIR := $(FLOW_OUT)/droop_alpha
# run_alpha(deck, folder, supply of the sensitivity)
run_alpha = rm -rf $(2) && mkdir -p $(2) && \
	sed -e 's|@MODELS@|$(KIT_ROOT)/libs.tech/ngspice/models|' -e 's|@CELLS@|$(KIT_ROOT)/libs.ref/sg13g2_stdcell/spice|' \
		-e 's|@OSDI@|$(KIT_ROOT)/libs.tech/ngspice/osdi|' $(1) > $(2)/alpha_power.sp && \
	( cd $(2) && OMP_NUM_THREADS=1 ngspice -b alpha_power.sp > alpha_power.log 2>&1 ) && \
	python3 scripts/alpha_fit.py $(2)/alpha_power.log --at $(3)
droop-alpha:
	$(call run_alpha,scripts/alpha_power.sp,$(DROOP_ALPHA_DIR),1.08)

droop-alpha-fast:
	$(call run_alpha,scripts/alpha_power_fast.sp,$(DROOP_ALPHA_DIR)_fast,1.32)

# Share of the combinational charge whose cells can switch within the
# window after the clock edge, from a sign-off run's slow timing.
droop-share: PNR_THREADS = 4
droop-share:
	@mkdir -p $(FLOW_OUT)
	SHARE_DEF=$(DROOP_SIGNOFF_DIR)/layout/final.def SHARE_SPEF=$(DROOP_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
		SHARE_POWER=$(DROOP_SIGNOFF_DIR)/power/instances.tsv $(PNR_RUN) flow/early_share.tcl > $(FLOW_OUT)/early_share.log 2>&1 \
		|| { tail -5 $(FLOW_OUT)/early_share.log; exit 1; }
	grep "^early_share:" $(FLOW_OUT)/early_share.log
