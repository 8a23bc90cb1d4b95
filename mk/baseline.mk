# BASELINE: RELEASE 1.2 REBUILT AT HEAD
# The hand-off views built from the 1.2 layout must equal those of release
# 1.2 byte for byte. The GDS is hashed with its time stamps set to r22's.
BASELINE_MANIFEST := runs/handoff_manifest_1_2.csv
# r22's GDS time, found by the compare's search mode (--find-stamp).
BASELINE_GDS_STAMP := 2026-12-24 21:00:55
BASELINE_BAD := build/baseline_bad

baseline_compare = python3 scripts/manifest_compare.py --folder $(1) --manifest $(2) --gds-stamp "$(3)"

.PHONY: baseline-1-2 test-baseline-1-2

baseline-1-2: handoff-views
	$(call baseline_compare,$(HANDOFF),$(BASELINE_MANIFEST),$(BASELINE_GDS_STAMP))

# CHECKS OF THE BASELINE
# A linked copy of the hand-off folder must pass. With one LEF byte
# inverted, one GDS coordinate byte inverted or a GDS time one second off,
# it must fail on that file alone. A manifest row cut short is an error.
# $(1) name, $(2) folder, $(3) manifest, $(4) stamp, $(5) exit, $(6) pattern.
define baseline_expect
	$(call baseline_compare,$(2),$(3),$(4)) > $(BASELINE_BAD)/$(1).log 2>&1; \
		status=$$?; grep -v " equal$$\| equal but" $(BASELINE_BAD)/$(1).log | sed 's/^/  $(1): /'; \
		[ $$status -eq $(5) ] || { echo "test-baseline-1-2: FAIL, $(1) gave exit $$status, not $(5)"; exit 1; }; \
		grep -q "$(6)" $(BASELINE_BAD)/$(1).log || { echo "test-baseline-1-2: FAIL, $(1) without '$(6)'"; exit 1; }
endef

# The copy holds hard links, so a damaged file replaces its link.
test-baseline-1-2:
	@[ -f $(HANDOFF)/bsync.gds ] || { echo "test-baseline-1-2: no hand-off folder $(HANDOFF) (make handoff-views)"; exit 1; }
	rm -rf $(BASELINE_BAD) && mkdir -p $(BASELINE_BAD)/views
	cp -l $(filter-out $(HANDOFF_CHECKS),$(wildcard $(HANDOFF)/*)) $(BASELINE_BAD)/views/
	$(call baseline_expect,copy,$(BASELINE_BAD)/views,$(BASELINE_MANIFEST),$(BASELINE_GDS_STAMP),0,PASS)
	python3 scripts/flip_byte.py --source $(HANDOFF)/bsync.lef --out $(BASELINE_BAD)/views/bsync.lef
	$(call baseline_expect,lef_byte,$(BASELINE_BAD)/views,$(BASELINE_MANIFEST),$(BASELINE_GDS_STAMP),1,bsync.lef differs)
	grep -q "FAIL, 1 of" $(BASELINE_BAD)/lef_byte.log
	ln -f $(HANDOFF)/bsync.lef $(BASELINE_BAD)/views/bsync.lef
	python3 scripts/flip_byte.py --gds --source $(HANDOFF)/bsync.gds --out $(BASELINE_BAD)/views/bsync.gds
	$(call baseline_expect,gds_byte,$(BASELINE_BAD)/views,$(BASELINE_MANIFEST),$(BASELINE_GDS_STAMP),1,bsync.gds differs)
	grep -q "FAIL, 1 of" $(BASELINE_BAD)/gds_byte.log
	ln -f $(HANDOFF)/bsync.gds $(BASELINE_BAD)/views/bsync.gds
	$(call baseline_expect,gds_stamp,$(BASELINE_BAD)/views,$(BASELINE_MANIFEST),2026-12-24 21:00:54,1,bsync.gds differs)
	sed '$$s/,[0-9a-f]*\r\?$$/,/' $(BASELINE_MANIFEST) > $(BASELINE_BAD)/manifest_cut.csv
	$(call baseline_expect,manifest_row,$(BASELINE_BAD)/views,$(BASELINE_BAD)/manifest_cut.csv,$(BASELINE_GDS_STAMP),2,cannot read the row)
	@echo "test-baseline-1-2: PASS, the copy passes, the LEF byte, the GDS byte and the GDS time fail, the cut row is an error"
