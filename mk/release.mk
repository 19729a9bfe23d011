# Release run: every CI check and every full-size run, then the sign-off table

RELEASE_JOBS ?= 7
RELEASE_TARGETS = $(TEST_TARGETS) $(FULL_TARGETS)
# Targets that build the same products run one after the other: the pin-bench models of
# test-topbench, and the cell check of both netlist smoke tests.
RELEASE_AFTER := crossings-routed:pnr-ship crossings-routed:pnr-upgrade io-skew:pnr-ship \
    io-skew:pnr-upgrade multiboot:pnr-ship multiboot:pnr-upgrade \
    topbench-release:test-topbench topbench-full:test-topbench \
    netlist-smoke-ship:netlist-cells netlist-smoke-upgrade:netlist-cells
RELEASE_URGENT := netlist-cells netlist-smoke-ship netlist-smoke-upgrade pnr-ship pnr-upgrade test-topbench \
    topbench-release coverage synth-ci synth-upgrade-ci

.PHONY: release release-summary

# From a clean checkout into an empty build folder, after installing what the checks use. The
# table is printed whatever failed. Each pin-bench and netlist model build compiles with several
# processes of 2 to 4 GB, so on a 48 GB machine give TOPBENCH_JOBS=4.
release:
	@scripts/install_tools.sh
	@status=0; \
	scripts/run_tests.sh --jobs $(RELEASE_JOBS) $(addprefix --after ,$(TEST_AFTER) $(RELEASE_AFTER)) \
	    $(addprefix --urgent ,$(RELEASE_URGENT)) $(RELEASE_URGENT) $(RELEASE_TARGETS) || status=1; \
	$(PYTHON) scripts/release_summary.py --build $(BUILD) --tests $(TEST_TARGETS) \
	    > $(BUILD)/ci/release-summary.md || status=1; \
	cat $(BUILD)/ci/release-summary.md; \
	exit $$status

release-summary:
	$(PYTHON) scripts/release_summary.py --build $(BUILD) --tests $(TEST_TARGETS)
