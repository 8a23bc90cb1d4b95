# STRICTER ANTENNA DECK
# The kit's antenna deck counts a driver that only a higher metal joins as
# protection. The stricter copy takes that credit away: only a diode of more
# than 0.16 um2 on the net protects it. The copy is made at run time from
# the kit's deck and is not kept in the repository. It runs on the final
# GDS and fails on any marker, on a report that is missing or cut short,
# and on a kit deck that the edit no longer matches.
ANTENNA_DIR := $(FLOW_OUT)/antenna
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA_DIR)/strict.drc
ANTENNA_GDS ?= $(FLOW_OUT)/final/bsync.gds
ANTENNA_TOP ?= $(DESIGN_TOP)

.PHONY: antenna-strict test-antenna-strict antenna-deck

antenna-deck:
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $(ANTENNA_KIT_DECKS)/antenna.drc > $(ANTENNA_DECK)
	@for edit in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$(ANTENNA_KIT_DECKS)'"; do \
	  grep -qF "$$edit" $(ANTENNA_DECK) || { echo "antenna-deck: FAIL, the kit's deck no longer takes the edit ($$edit)"; exit 1; }; done

# run_antenna_deck(gds, top, name): report and log under ANTENNA_DIR.
run_antenna_deck = rm -f $(abspath $(ANTENNA_DIR))/$(3).lyrdb; \
	klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) \
	  -rd report=$(abspath $(ANTENNA_DIR))/$(3).lyrdb > $(ANTENNA_DIR)/$(3).log 2>&1 \
	  || { tail -5 $(ANTENNA_DIR)/$(3).log; echo "antenna: the deck stopped on $(1)"; exit 2; }; \
	python3 scripts/antenna_markers.py --report $(ANTENNA_DIR)/$(3).lyrdb > $(ANTENNA_DIR)/$(3).rpt

antenna-strict: antenna-deck $(ANTENNA_GDS)
	$(call run_antenna_deck,$(ANTENNA_GDS),$(ANTENNA_TOP),final); \
	  status=$$?; cat $(ANTENNA_DIR)/final.rpt; exit $$status

# The deck must mark an inverter whose input carries a 1 mm Metal1 strip.
test-antenna-strict: antenna-deck
	$(PYTHON_EXE) scripts/antenna_bad_gds.py --cells $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --out $(ANTENNA_DIR)/bad.gds
	$(call run_antenna_deck,$(ANTENNA_DIR)/bad.gds,antenna_bad,bad); \
	  status=$$?; cat $(ANTENNA_DIR)/bad.rpt; \
	  [ $$status -eq 1 ] || { echo "test-antenna-strict: FAIL, the bad GDS gave exit $$status"; exit 1; }
	@echo "test-antenna-strict: PASS, the inverter with the long Metal1 input is marked"
