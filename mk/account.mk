# CELL ACCOUNT
# What each stage adds and removes, by kind. The stage databases are read
# from ACCOUNT_FROM, so that the account of a finished run can be written to
# another folder. The databases are not prerequisites, so the target never
# starts a stage of the flow: a missing one fails the run.
ACCOUNT_FROM ?= $(FLOW_OUT)
ACCOUNT_DIR = $(FLOW_OUT)/reports/cell_account
ACCOUNT_STAGES := 1_floorplan 2_macros 3_pins 4_scan_swap 5_power 6_global_place 7_scan_stitch \
	8_detail_place 9_cts 10_global_route 11_detail_route 12_eco
account_tables = $(foreach stage,$(ACCOUNT_STAGES),$(1)/$(stage).tsv)

.PHONY: cell-account test-cell-account

cell-account:
	rm -rf $(ACCOUNT_DIR) && mkdir -p $(ACCOUNT_DIR)
	for stage in $(ACCOUNT_STAGES); do \
		ACCOUNT_DB=$(ACCOUNT_FROM)/$$stage.odb ACCOUNT_TSV=$(ACCOUNT_DIR)/$$stage.tsv \
			$(PNR_RUN) flow/cell_account.tcl > $(ACCOUNT_DIR)/$$stage.log 2>&1 \
			|| { tail -5 $(ACCOUNT_DIR)/$$stage.log; exit 1; }; \
	done
	python3 scripts/cell_account.py --source $(ACCOUNT_FROM) --synth-report $(ACCOUNT_FROM)/synth/cells.rpt \
		--output $(FLOW_OUT)/reports/cell_account.rst $(call account_tables,$(ACCOUNT_DIR))

# CHECK OF THE CHECK
# A copy of the tables where the clock tree stage adds an instance that no
# tool step names must fail.
ACCOUNT_BAD_DIR = $(FLOW_OUT)/bad_inputs/cell_account

test-cell-account: cell-account
	rm -rf $(ACCOUNT_BAD_DIR) && mkdir -p $(ACCOUNT_BAD_DIR)
	cp $(call account_tables,$(ACCOUNT_DIR)) $(ACCOUNT_BAD_DIR)/
	printf 'stray_buffer_1\tsg13g2_buf_1\tCORE\n' >> $(ACCOUNT_BAD_DIR)/9_cts.tsv
	if python3 scripts/cell_account.py $(call account_tables,$(ACCOUNT_BAD_DIR)) > $(ACCOUNT_BAD_DIR)/cell_account.log 2>&1; then \
		echo "test-cell-account: FAIL, an unclassified instance passed"; exit 1; fi
	grep -q '9_cts: stray_buffer_1 .* matches no kind' $(ACCOUNT_BAD_DIR)/cell_account.log \
		|| { echo "test-cell-account: FAIL, the stray instance was not reported"; exit 1; }
	@echo "test-cell-account: PASS, an unclassified instance failed as it must"
