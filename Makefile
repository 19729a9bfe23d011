# krump-l1t build and test entry points

BUILD ?= build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)/model:$(PYTHONPATH)

TEST_TARGETS :=
FULL_TARGETS :=

.PHONY: all test full clean-build
all: test

include $(sort $(wildcard mk/*.mk))

# CI test suite
test: $(TEST_TARGETS)
	@echo "all test targets done: $(TEST_TARGETS)"

# full-size runs outside CI (place and route of both images, long benches)
full: $(FULL_TARGETS)

clean-build:
	rm -rf $(BUILD)/*
