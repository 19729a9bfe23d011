# Model: generated tables and test vectors

MODEL_BUILD := $(BUILD)/model

.PHONY: gen vectors test-gen test-vectors

# Hough patterns and builder tables into rtl/gen
gen:
	$(PYTHON) -m krump.gen --out rtl/gen

# Bench vectors into tests/cases
vectors:
	$(PYTHON) -m krump.vectors --out tests/cases

# Regenerate the tables and compare with the committed ones
test-gen:
	rm -rf $(MODEL_BUILD)/gen
	$(PYTHON) -m krump.gen --out $(MODEL_BUILD)/gen
	diff -u rtl/gen/hough_patterns.vh $(MODEL_BUILD)/gen/hough_patterns.vh
	diff -u rtl/gen/builder_tables.vh $(MODEL_BUILD)/gen/builder_tables.vh
	diff -u rtl/gen/reg_defaults.vh $(MODEL_BUILD)/gen/reg_defaults.vh
	@echo "test-gen: generated tables match rtl/gen"

# Regenerate every vector set and compare with the committed ones
test-vectors:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) -m krump.vectors --out $(MODEL_BUILD)/cases
	diff -r -q -x README.md -x tables -x tables_upgrade -x top_pins -x crossings tests/cases $(MODEL_BUILD)/cases
	@echo "test-vectors: regenerated vectors match tests/cases"

TEST_TARGETS += test-gen test-vectors
