# Project-level checks: pin constraints against the top level, the device and the specification

.PHONY: check-constraints test-faults

check-constraints:
	$(PYTHON) scripts/check_constraints.py

# planted faults (tests/mutations.tsv): each must be caught by the check its row names
test-faults:
	$(PYTHON) scripts/mutate.py run --work $(abspath $(BUILD))/mutants

TEST_TARGETS += check-constraints test-faults
