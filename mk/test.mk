# Unit tests and continuous integration

PYTHON ?= python3

.PHONY: test-model test-fp ci

# Check the reference model and its generated case file
test-model:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -p no:cacheprovider -q model/test_cre_model.py
	$(PYTHON) model/fp.py

# Run the adder lane against the exact model's vectors
test-fp:
	bash tests/fp_add/run.sh

SIGNOFF_JOBS ?= 8

.PHONY: bench-slice bench-top mutants-slice mutants-top early-slice early-top

# Sign-off's function checks on the RTL, each with its own output folder
bench-slice:
	signoff run signoff/cre_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_slice_bench

bench-top:
	signoff run signoff/cre_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_bench

mutants-slice:
	signoff run signoff/cre_slice.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_slice_mutants

mutants-top:
	signoff run signoff/cre_top.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_mutants

# Constraints and taps of each level before routing
early-slice: early-inputs
	signoff run signoff/cre_slice.toml --early build/cre_slice/early/cre_slice.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci_slice_early

early-top: early-inputs
	signoff run signoff/cre_top.toml --early build/cre_top/early/cre_top.v -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_early

# Everything that CI runs: the function checks and the flow side by side,
# seven threads each
CI_JOBS ?= 7

.PHONY: ci-function ci-flow

ci:
	$(MAKE) --no-print-directory -Oline -j 2 ci-function ci-flow SIGNOFF_JOBS=$(CI_JOBS) NUM_CORES=$(CI_JOBS)
	@echo "ci: all steps passed"

ci-function:
	$(MAKE) --no-print-directory -j 1 test-model test-fp proof proof-test bench-slice mutants-slice bench-top mutants-top

ci-flow:
	$(MAKE) --no-print-directory -j 1 flow-ci tx-ready-check tx-ready-check-test early-slice early-top
