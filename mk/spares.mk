# SPARE CELLS
# The spare cells of the final layout as CSV. A copy of the DEF with one
# spare cell removed and one input untied must then fail the same script.
SPARES_DAMAGED = $(FLOW_OUT)/reports/spares_damaged

.PHONY: spares
spares: $(FLOW_OUT)/final/bsync.gds scripts/list_spares.py
	python3 scripts/list_spares.py --def $(FLOW_OUT)/final/bsync.def --out $(FLOW_OUT)/reports/spares.csv
	removed=$$(awk -F, 'NR == 2 {print $$1}' $(FLOW_OUT)/reports/spares.csv); \
	untied=$$(awk -F, '$$2 == "sg13g2_nand2_1" {name = $$1} END {print name}' $(FLOW_OUT)/reports/spares.csv); \
	sed -e "/^ *- $$removed /d" -e "s/ ( $$untied A )//" $(FLOW_OUT)/final/bsync.def > $(SPARES_DAMAGED).def; \
	python3 scripts/list_spares.py --def $(SPARES_DAMAGED).def --out $(SPARES_DAMAGED).csv 2> $(SPARES_DAMAGED).log; \
	status=$$?; sed 's/^/  damaged copy: /' $(SPARES_DAMAGED).log; rm -f $(SPARES_DAMAGED).def; \
	[ $$status -eq 1 ] && grep -q "FAIL island .* lacks its" $(SPARES_DAMAGED).log \
		&& grep -q "FAIL $$untied/A is not tied" $(SPARES_DAMAGED).log \
		|| { echo "spares: the damaged copy passed"; exit 1; }
