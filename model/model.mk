# ------------------------------------------------------------------
# model.mk   Reference model and test case targets
# ------------------------------------------------------------------

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON     ?= python3

.PHONY: model model-test

model:
	$(PYTHON) $(MODEL_ROOT)/tests/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_ROOT)/tests/test_model.py
