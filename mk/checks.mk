# Project-level checks: pin constraints and planted faults

.PHONY: check-constraints test-faults test-faults-pack

check-constraints:
	$(PYTHON) scripts/check_constraints.py

# Planted faults (tests/mutations.tsv): each must be caught by the check its row names. The
# pack and upgrade crossing rows reuse the CI netlists, whose stamps redo them when a fault
# touches their inputs.
FAULT_JOBS ?= 3
FAULT_PACK_CHECKS := pack-ship,check-crossings-upgrade

test-faults:
	$(PYTHON) scripts/mutate.py run --jobs $(FAULT_JOBS) --work $(abspath $(BUILD))/mutants \
	    --skip-checks $(FAULT_PACK_CHECKS)

test-faults-pack: synth-ci synth-upgrade-ci
	$(PYTHON) scripts/mutate.py run --jobs $(FAULT_JOBS) --work $(abspath $(BUILD))/mutants-pack \
	    --checks $(FAULT_PACK_CHECKS) --build $(BUILD)

TEST_TARGETS += check-constraints test-faults test-faults-pack
TEST_AFTER += test-faults-pack:synth-ci test-faults-pack:synth-upgrade-ci
