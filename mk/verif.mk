# Verification: model tests (pytest) and unit benches driven by the model's vectors

VERIF_BUILD := $(BUILD)/verif

.PHONY: test-model-py

# pytest of the model against the specification
test-model-py:
	$(PYTHON) -m pytest -q model/tests

TEST_TARGETS += test-model-py
