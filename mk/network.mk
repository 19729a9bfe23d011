# Network weights, memory images and physics figures

NETWORK_BUILD := $(BUILD)/network
NETWORK_GEN := rtl/gen
NETWORK_DATA := model/krump/data
NETWORK_SOURCES := model/krump/network.py model/krump/export.py $(NETWORK_DATA)/weights.npz
# Single-threaded BLAS keeps training bit-reproducible
NETWORK_ENV := OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 MKL_NUM_THREADS=1

.PHONY: weights test-export physics

# train both networks, then write the committed images (outside CI)
weights:
	$(NETWORK_ENV) $(PYTHON) -m krump.train
	$(PYTHON) -m krump.export

# re-export the committed weights and compare with the committed images
test-export:
	rm -rf $(NETWORK_BUILD)/gen
	$(PYTHON) -m krump.export --out $(NETWORK_BUILD)/gen --load-out $(NETWORK_BUILD)/gen
	@status=0; \
	for f in $(NETWORK_BUILD)/gen/*.mem; do \
	  diff -q $$f $(NETWORK_GEN)/$$(basename $$f) || status=1; \
	done; \
	for f in $(NETWORK_GEN)/fit_*.mem $(NETWORK_GEN)/cls_*.mem; do \
	  [ -e $(NETWORK_BUILD)/gen/$$(basename $$f) ] || { echo "$$f is not written by export"; status=1; }; \
	done; \
	diff -q $(NETWORK_BUILD)/gen/table_load_page1.txt $(NETWORK_DATA)/table_load_page1.txt || status=1; \
	[ $$status -eq 0 ] && echo "export: committed images match" || { echo "export: committed images differ"; exit 1; }
	$(PYTHON) -m krump.export --check

# physics figures on the test seeds (outside CI)
physics:
	$(NETWORK_ENV) $(PYTHON) -m krump.physics

TEST_TARGETS += test-export
FULL_TARGETS += physics
