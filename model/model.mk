# Reference model, test cases and their self-test

MODEL_PYTHON ?= python3
MODEL_ENV = OPENBLAS_NUM_THREADS=1
MODEL_BUILD = build/model

.PHONY: cases model-test

cases:
	$(MODEL_ENV) $(MODEL_PYTHON) model/make_cases.py tests/cases

# Fails when the committed cases differ from what the model writes
model-test:
	$(MODEL_ENV) $(MODEL_PYTHON) tests/test_model.py
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_ENV) $(MODEL_PYTHON) model/make_cases.py $(MODEL_BUILD)/cases
	diff -r tests/cases $(MODEL_BUILD)/cases
