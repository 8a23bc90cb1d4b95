# CONTINUOUS INTEGRATION
# One target for every landing. Each step stops the run when it fails, so the
# closing count is printed only when all fourteen steps have passed.
.PHONY: ci ci-function ci-model ci-tests ci-unit

ci: ci-function ci-model ci-tests ci-unit xcheck test-reset-edges bench-cases test-bench-cases tap-regs test-tap-regs ci-flow test-ci-checks equiv signoff-early
	@echo "ci: 14 passed, 0 failed"

ci-function: check-design-grade
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function
	signoff run $(SIGNOFF_GRADE_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_142

ci-model:
	python3 model/gen_cases.py --check

ci-unit:
	$(MAKE) -C tests/unit all survivors

ci-tests:
	python3 -m pytest -q tests/test_model.py tests/test_check_floorplan.py tests/test_handoff_bound.py
