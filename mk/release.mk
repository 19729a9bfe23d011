# Release run: every CI check and every full-size run, then the sign-off table

RELEASE_JOBS ?= 8
RELEASE_TARGETS = $(TEST_TARGETS) $(FULL_TARGETS)
RELEASE_AFTER := crossings-routed:pnr-ship crossings-routed:pnr-upgrade io-skew:pnr-ship \
    io-skew:pnr-upgrade multiboot:pnr-ship multiboot:pnr-upgrade
RELEASE_URGENT := netlist-smoke-ship netlist-smoke-upgrade pnr-ship pnr-upgrade topbench-release coverage \
    synth-ci synth-upgrade-ci test-topbench

.PHONY: release release-summary

# from a clean checkout into an empty build folder; the table is printed whatever failed
release:
	@status=0; \
	scripts/run_tests.sh --jobs $(RELEASE_JOBS) $(addprefix --after ,$(TEST_AFTER) $(RELEASE_AFTER)) \
	    $(addprefix --urgent ,$(RELEASE_URGENT)) $(RELEASE_URGENT) $(RELEASE_TARGETS) || status=1; \
	$(PYTHON) scripts/release_summary.py --build $(BUILD) --tests $(TEST_TARGETS) \
	    > $(BUILD)/ci/release-summary.md || status=1; \
	cat $(BUILD)/ci/release-summary.md; \
	exit $$status

release-summary:
	$(PYTHON) scripts/release_summary.py --build $(BUILD) --tests $(TEST_TARGETS)
