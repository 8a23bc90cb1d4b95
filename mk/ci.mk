# CONTINUOUS INTEGRATION
# One target for every landing. Each step stops the run when it fails, so the
# closing count is printed only when all ten steps have passed.
.PHONY: ci ci-function ci-model ci-tests

ci: ci-function ci-model ci-tests xcheck test-reset-edges bench-cases ci-flow test-ci-checks equiv signoff-early
	@echo "ci: 10 passed, 0 failed"

ci-function: check-design-grade
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function
	signoff run $(SIGNOFF_GRADE_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_142

ci-model:
	python3 model/gen_cases.py --check

ci-tests:
	python3 -m pytest -q tests/test_model.py tests/test_check_floorplan.py tests/test_handoff_bound.py
