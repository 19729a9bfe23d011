# I/O timing of the routed images

HANDOFF_BUILD := $(BUILD)/handoff
IO_SKEW_RUNS ?= $(foreach image,ship upgrade,$(foreach seed,$(FLOW_SEEDS),$(FLOW_BUILD)/$(image)/seed$(seed)))

.PHONY: io-skew

# routed pad delays and lane skew of each image, from routed.json and arcs.json; a lane that
# cannot be read fails (about 20 s for two runs)
io-skew:
	mkdir -p $(HANDOFF_BUILD)
	$(PYTHON) flow/io_skew.py $(IO_SKEW_RUNS) --out $(HANDOFF_BUILD)/io_skew.md

# in a full run the routed images come first
ifneq ($(filter full,$(MAKECMDGOALS)),)
io-skew: pnr-ship pnr-upgrade
endif

FULL_TARGETS += io-skew
