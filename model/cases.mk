# Case files of the testbench, written by the reference model

CASE_NAMES := directed management errors deadlock conflict tracker order
CASE_FILES := $(CASE_NAMES:%=tests/cases/%.hex)

.PHONY: model-cases
model-cases:
	$(PYTHON) model/qsf_cases.py tests/cases

.PHONY: model-test
model-test:
	$(PYTHON) model/qsf_model_test.py
