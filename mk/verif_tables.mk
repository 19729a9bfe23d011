# Engine table loading and weight pages: fitter and classifier, one quadrant

TABLES_BUILD := $(BUILD)/verif_tables
TABLES_CASES := tests/cases/unit/tables
TABLES_GENERATOR := tb/unit/tables/gen_tables.py
TABLES_COMMON := tb/unit/common
TABLES_VERILATOR ?= verilator
TABLES_VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	-I$(TABLES_COMMON) -Irtl/gen
TABLES_RTL := rtl/fit/fitter_engine.v rtl/fit/classifier_engine.v rtl/ctrl/area_register.v rtl/fit/weight_memory.v \
	rtl/fit/activation_table.v
TABLES_SOURCES := tb/unit/tables/tb_tables.sv $(TABLES_RTL) $(TABLES_COMMON)/unit_bench.svh \
	$(wildcard rtl/gen/fit_*.mem) $(wildcard rtl/gen/cls_*.mem)

.PHONY: test-unit-tables tables-vectors

# build the bench
$(TABLES_BUILD)/tb_tables: $(TABLES_SOURCES)
	rm -rf $(TABLES_BUILD)/obj_dir
	mkdir -p $(TABLES_BUILD)
	$(TABLES_VERILATOR) $(TABLES_VERILATOR_FLAGS) --top-module tb_tables --Mdir $(TABLES_BUILD)/obj_dir \
		-o tb_tables $(filter %.v %.sv,$^) \
		> $(TABLES_BUILD)/build.log 2>&1 || { tail -n 30 $(TABLES_BUILD)/build.log; exit 1; }
	cp $(TABLES_BUILD)/obj_dir/tb_tables $@

# rewrite the committed vectors
tables-vectors:
	$(PYTHON) $(TABLES_GENERATOR)

# committed vectors equal to a fresh generation, then the bench
test-unit-tables: $(TABLES_BUILD)/tb_tables
	rm -rf $(TABLES_BUILD)/cases
	$(PYTHON) $(TABLES_GENERATOR) --out $(TABLES_BUILD)/cases
	diff -r -x README.md $(TABLES_CASES) $(TABLES_BUILD)/cases > $(TABLES_BUILD)/vectors.diff \
		|| { head -n 20 $(TABLES_BUILD)/vectors.diff; \
		     echo "tables: committed vectors differ from $(TABLES_GENERATOR); run make tables-vectors"; exit 1; }
	$< +cases=$(TABLES_CASES)

TEST_TARGETS += test-unit-tables
