# krump-l1t build and test entry points

BUILD ?= build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)/model:$(PYTHONPATH)

TEST_TARGETS :=
FULL_TARGETS :=

.PHONY: all test full clean-build
all: test

include $(sort $(wildcard mk/*.mk))

# CI test suite: quick checks first, the long implementation runs last
SLOW_TARGETS := test-topbench synth pack-ship
ORDERED_TARGETS := $(filter-out $(SLOW_TARGETS),$(TEST_TARGETS)) $(filter $(SLOW_TARGETS),$(TEST_TARGETS))

test:
	@test -n "$(TEST_TARGETS)" || { echo "no test targets defined"; exit 1; }
	@scripts/run_tests.sh $(ORDERED_TARGETS)

# full-size runs outside CI (place and route of both images, long benches)
full: $(FULL_TARGETS)

clean-build:
	rm -rf $(BUILD)/*
