# Unit tests and continuous integration

PYTHON ?= python3

.PHONY: test-model test-fp ci

# check the reference model and its generated case file
test-model:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -p no:cacheprovider -q model/test_cre_model.py
	$(PYTHON) model/fp.py

# run the adder lane against the exact model's vectors
test-fp:
	bash tests/fp_add/run.sh
