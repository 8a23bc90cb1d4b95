POWER_DIR := build/power

# SIGN-OFF TABLE
# The power table and final netlist of a sign-off run, the release 1.1 run
# unless POWER_FROM names another.
POWER_FROM ?= /var/cache/bsync-rel16/signoff/bsync-eco
POWER_TABLE ?= $(POWER_FROM)/power/instances.tsv
POWER_NETLIST ?= $(POWER_FROM)/layout/final.v

.PHONY: power-units test-power-units

# POWER BY UNIT
power-units:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_units.py --power $(POWER_TABLE) --netlist $(POWER_NETLIST) \
	  --csv $(POWER_DIR)/units.csv --table $(POWER_DIR)/units.txt

# The script must refuse a power that is not a number, an instance that the
# netlist lacks and a table that is not there.
POWER_BAD_DIR := $(POWER_DIR)/bad_inputs

test-power-units:
	rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)
	sed '3s/\t[^\t]*$$/\tnan_w/' $(POWER_TABLE) > $(POWER_BAD_DIR)/unparsed.tsv
	awk -F'\t' -v OFS='\t' '$$2 ~ /sdfrbpq/ && !done { $$1 = "u_mfilt.stray_q$$_DFF_PP0_"; done = 1 } { print }' \
	  $(POWER_TABLE) > $(POWER_BAD_DIR)/stray.tsv
	@for case in unparsed stray absent; do \
	  if python3 scripts/power_units.py --power $(POWER_BAD_DIR)/$$case.tsv --netlist $(POWER_NETLIST) \
	      --csv $(POWER_BAD_DIR)/$$case.csv > $(POWER_BAD_DIR)/$$case.log 2>&1; then \
	    echo "test-power-units: FAIL, $$case passed"; exit 1; fi; \
	  echo "test-power-units: $$case refused: $$(grep -m1 ERROR $(POWER_BAD_DIR)/$$case.log)"; \
	done
	@echo "test-power-units: PASS, every damaged input failed as it must"
