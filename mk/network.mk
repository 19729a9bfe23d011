# Network weights, memory images and physics figures

NETWORK_BUILD := $(BUILD)/network
NETWORK_GEN := rtl/gen
NETWORK_DATA := model/krump/data
NETWORK_SOURCES := model/krump/network.py model/krump/export.py $(NETWORK_DATA)/weights.npz \
	$(NETWORK_DATA)/weights_upgrade.npz
NETWORK_LOADS := table_load_page1.txt table_load_page1_upgrade.txt
# Single-threaded BLAS keeps training bit-reproducible
NETWORK_ENV := OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 MKL_NUM_THREADS=1

.PHONY: weights test-export physics

# train the upgrade networks, then write the committed images of both images (outside CI);
# the shipping networks stay those of release 1.0
weights:
	$(NETWORK_ENV) $(PYTHON) -m krump.train --upgrade
	$(PYTHON) -m krump.export

# re-export the committed weights of both images and compare with the committed images
test-export:
	rm -rf $(NETWORK_BUILD)/gen
	$(PYTHON) -m krump.export --out $(NETWORK_BUILD)/gen --load-out $(NETWORK_BUILD)/gen
	@status=0; \
	for f in $(NETWORK_BUILD)/gen/*.mem $(NETWORK_BUILD)/gen/upgrade/*.mem; do \
	  diff -q $$f $(NETWORK_GEN)/$${f#$(NETWORK_BUILD)/gen/} || status=1; \
	done; \
	for f in $(NETWORK_GEN)/fit_*.mem $(NETWORK_GEN)/cls_*.mem $(NETWORK_GEN)/upgrade/*.mem; do \
	  [ -e $(NETWORK_BUILD)/gen/$${f#$(NETWORK_GEN)/} ] || { echo "$$f is not written by export"; status=1; }; \
	done; \
	for f in $(NETWORK_LOADS); do \
	  diff -q $(NETWORK_BUILD)/gen/$$f $(NETWORK_DATA)/$$f || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "export: committed images match" || { echo "export: committed images differ"; exit 1; }
	$(PYTHON) -m krump.export --check

# physics figures and operating point on the test seeds (outside CI)
PHYSICS_JOBS ?= 6
physics:
	$(NETWORK_ENV) $(PYTHON) -m krump.physics --jobs $(PHYSICS_JOBS)

TEST_TARGETS += test-export
FULL_TARGETS += physics
