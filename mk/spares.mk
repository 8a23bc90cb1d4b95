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

# SPARE CELLS AFTER AN ECO
# Each cell in the ECO's used list must have left its ties, but for the pins
# its role keeps tied (tied:B), and drive a load. Every other cell is checked
# as a free one with its output open, so an edit that the list does not name
# fails.
SPARES_ECO_DEF ?= $(ECO_FLOW)/final/bsync.def
SPARES_ECO_USED ?= $(ECO_FLOW)/reports/eco_spares_used.csv
SPARES_ECO_OUT ?= $(ECO_FLOW)/reports/spares.csv
SPARES_ECO_DAMAGED = $(ECO_FLOW)/reports/spares_damaged

spares_eco_inputs = for file in $(SPARES_ECO_DEF) $(SPARES_ECO_USED); do \
	[ -f $$file ] || { echo "$(1): no $$file"; exit 1; }; done

.PHONY: spares-eco test-spares-eco
spares-eco: scripts/list_spares.py
	@$(call spares_eco_inputs,spares-eco)
	python3 scripts/list_spares.py --def $(SPARES_ECO_DEF) --used $(SPARES_ECO_USED) --out $(SPARES_ECO_OUT)

# A copy of the DEF with one free nand2 input untied, and a copy of the used
# list that leaves out its first cell and names a free inverter, still tied.
test-spares-eco: scripts/list_spares.py
	@$(call spares_eco_inputs,test-spares-eco)
	python3 scripts/list_spares.py --def $(SPARES_ECO_DEF) --used $(SPARES_ECO_USED) \
		--out $(SPARES_ECO_DAMAGED)_cells.csv 2> /dev/null; [ $$? -le 1 ] || { echo "test-spares-eco: the listing stopped"; exit 1; }
	left=$$(awk -F, 'NR == 2 {print $$1}' $(SPARES_ECO_USED)); \
	untied=$$(awk -F, '$$2 == "sg13g2_nand2_1" && $$7 == "no" {name = $$1} END {print name}' $(SPARES_ECO_DAMAGED)_cells.csv); \
	tied=$$(awk -F, '$$2 == "sg13g2_inv_1" && $$7 == "no" {line = $$1 "," $$2 "," $$5 ",INV"} END {print line}' $(SPARES_ECO_DAMAGED)_cells.csv); \
	[ -n "$$left" ] && [ -n "$$untied" ] && [ "$${tied%%,*}" != "" ] || { echo "test-spares-eco: no cells to damage"; exit 1; }; \
	sed -e "s/ ( $$untied A )//" $(SPARES_ECO_DEF) > $(SPARES_ECO_DAMAGED).def; \
	{ grep -v "^$$left," $(SPARES_ECO_USED); echo "$$tied"; } > $(SPARES_ECO_DAMAGED)_used.csv; \
	python3 scripts/list_spares.py --def $(SPARES_ECO_DAMAGED).def --used $(SPARES_ECO_DAMAGED)_used.csv \
		--out $(SPARES_ECO_DAMAGED).csv 2> $(SPARES_ECO_DAMAGED).log; \
	status=$$?; sed 's/^/  damaged copy: /' $(SPARES_ECO_DAMAGED).log; rm -f $(SPARES_ECO_DAMAGED).def; \
	[ $$status -eq 1 ] && grep -q "FAIL $$untied/A is not tied" $(SPARES_ECO_DAMAGED).log \
		&& grep -q "FAIL $$left drives .* but is not in the used list" $(SPARES_ECO_DAMAGED).log \
		&& grep -q "FAIL $${tied%%,*} is listed as used but every input is still tied" $(SPARES_ECO_DAMAGED).log \
		|| { echo "test-spares-eco: the damaged copy passed or failed for other reasons"; exit 1; }
	@echo "test-spares-eco: PASS, the untied free cell, the unlisted used cell and the listed tied cell fail"
