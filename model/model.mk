# Reference model targets

PYTHON ?= python3

.PHONY: model-test
model-test:
	$(PYTHON) model/tau_model.py selftest
	$(PYTHON) tests/test_model.py
