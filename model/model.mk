PYTHON ?= python3
MODEL_BUILD ?= build/model

.PHONY: cases check-cases model-test

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases > $(MODEL_BUILD)/gen_cases.log
	diff -r tests/cases $(MODEL_BUILD)/cases

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py
