# RESET EDGES
# Requests that one reset cuts may change only at edges of their own clock.
# The testbench runs in Verilator and in the four-state simulator, and each
# run passes when it exits with 0 and ends on "N passed, 0 failed".
RESET_EDGES_DIR := build/resets
RESET_EDGES_TB := tests/resets/reset_edges_tb.sv
RESET_EDGES_BIN := $(RESET_EDGES_DIR)/obj/reset_edges_tb

.PHONY: test-reset-edges

$(RESET_EDGES_BIN): $(RESET_EDGES_TB) $(BENCH_RTL) mk/resets.mk
	mkdir -p $(RESET_EDGES_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module reset_edges_tb --build-jobs $(BENCH_JOBS) -Mdir $(RESET_EDGES_DIR)/obj -o reset_edges_tb \
	  $(KIT_MODELS) $(BENCH_RTL) $(RESET_EDGES_TB) > $(RESET_EDGES_DIR)/build.log 2>&1 \
	  || { tail -40 $(RESET_EDGES_DIR)/build.log; exit 1; }

test-reset-edges: $(RESET_EDGES_BIN)
	@fail=0; \
	for sim in verilator four_state; do \
	  log=$(RESET_EDGES_DIR)/$$sim.log; \
	  if [ $$sim = verilator ]; then \
	    $(RESET_EDGES_BIN) > $$log 2>&1; \
	  else \
	    $(FOUR_STATE_SIM) -DFUNCTIONAL --top reset_edges_tb $(KIT_MODELS) $(BENCH_RTL) $(RESET_EDGES_TB) > $$log 2>&1; \
	  fi; \
	  status=$$?; \
	  last=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -1); \
	  grep -E '^(FAIL|VIOLATION) ' $$log | head -30; \
	  echo "reset edges, $$sim: $${last:-no result}, exit $$status"; \
	  case "$$status/$$last" in 0/*" passed, 0 failed") ;; *) fail=1 ;; esac; \
	done; \
	[ $$fail -eq 0 ]
