# MASK COMPARE
# Release 1.3 changes metal only, so its GDS must equal that of 1.2 in every
# held layer and in every base layer, which is any layer but the metals and
# vias with their pins and labels. The other layers may differ and are listed.
MASK_BEFORE ?= $(FLOW_OUT)/final/bsync.gds
MASK_AFTER ?= $(ECO_FLOW)/final/bsync.gds
MASK_HELD ?= Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
MASK_REPORT ?= $(ECO_FLOW)/reports/masks.csv
MASK_THREADS ?= 4
MASK_BAD = build/masks_bad

mask_compare = $(PYTHON_EXE) scripts/gds_layer_compare.py --before $(1) --after $(2) --top $(DESIGN_TOP) \
	--held $(MASK_HELD) --threads $(MASK_THREADS) --report $(3)

.PHONY: mask-compare test-mask-compare

mask-compare:
	$(call mask_compare,$(MASK_BEFORE),$(MASK_AFTER),$(MASK_REPORT))

# CHECKS OF THE COMPARE
# Each bad copy of the 1.2 GDS has one rectangle more. Metal4 is held and
# Activ is a base layer, so both must fail. Metal2 is neither, and its copy
# passes with Metal2 listed. A GDS cut short cannot be read.
# $(1) name, $(2) expected exit, $(3) pattern the log must hold.
define mask_expect
	$(call mask_compare,$(MASK_BEFORE),$(MASK_BAD)/$(1).gds,$(MASK_BAD)/$(1).csv) > $(MASK_BAD)/$(1).log 2>&1; \
		status=$$?; sed 's/^/  $(1): /' $(MASK_BAD)/$(1).log | tail -4; \
		[ $$status -eq $(2) ] || { echo "test-mask-compare: FAIL, $(1) gave exit $$status, not $(2)"; exit 1; }; \
		grep -q "$(3)" $(MASK_BAD)/$(1).log || { echo "test-mask-compare: FAIL, $(1) without '$(3)'"; exit 1; }
endef

test-mask-compare: $(MASK_BEFORE)
	rm -rf $(MASK_BAD) && mkdir -p $(MASK_BAD)
	ln -s $(abspath $(MASK_BEFORE)) $(MASK_BAD)/same.gds
	for layer in Metal4 Activ Metal2; do \
		$(PYTHON_EXE) scripts/gds_add_shape.py --gds $(MASK_BEFORE) --top $(DESIGN_TOP) --layer $$layer \
			--out $(MASK_BAD)/added_$$layer.gds || exit 1; \
	done
	head -c 1000000 $(MASK_BEFORE) > $(MASK_BAD)/cut.gds
	$(call mask_expect,same,0,0 differ)
	! grep -q ",yes$$" $(MASK_BAD)/same.csv
	$(call mask_expect,added_Metal4,1,differ: Metal4.drawing$$)
	$(call mask_expect,added_Activ,1,differ: Activ.drawing$$)
	$(call mask_expect,added_Metal2,0,Metal2.drawing .* allowed)
	[ "$$(grep -c ",yes$$" $(MASK_BAD)/added_Metal2.csv)" -eq 1 ] && grep -q "^Metal2,drawing,.*,no,.*,yes$$" $(MASK_BAD)/added_Metal2.csv
	$(call mask_expect,cut,2,ERROR cannot read)
	rm -f $(MASK_BAD)/*.gds
	@echo "test-mask-compare: PASS, held and base layers fail, Metal2 is listed, a cut file is refused"
