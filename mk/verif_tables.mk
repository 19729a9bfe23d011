# Engine table loading and weight pages: fitter and classifier, one quadrant, both images

TABLES_BUILD := $(BUILD)/verif_tables
TABLES_CASES := tests/cases/unit/tables
TABLES_UPGRADE_CASES := tests/cases/unit/tables_upgrade
TABLES_GENERATOR := tb/unit/tables/gen_tables.py
TABLES_COMMON := tb/unit/common
TABLES_VERILATOR ?= verilator
TABLES_VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	-I$(TABLES_COMMON) -Irtl/gen
TABLES_RTL := rtl/fit/fitter_engine.v rtl/fit/classifier_engine.v rtl/ctrl/area_register.v rtl/fit/weight_memory.v \
	rtl/fit/activation_table.v
TABLES_SOURCES := tb/unit/tables/tb_tables.sv $(TABLES_RTL) $(TABLES_COMMON)/unit_bench.svh

.PHONY: test-unit-tables tables-vectors

# build the shipping bench: 12-input fitter, no classifier
$(TABLES_BUILD)/tb_tables: $(TABLES_SOURCES) $(wildcard rtl/gen/fit_*.mem)
	rm -rf $(TABLES_BUILD)/obj_dir
	mkdir -p $(TABLES_BUILD)
	$(TABLES_VERILATOR) $(TABLES_VERILATOR_FLAGS) --top-module tb_tables --Mdir $(TABLES_BUILD)/obj_dir \
		-o tb_tables $(filter %.v %.sv,$^) \
		> $(TABLES_BUILD)/build.log 2>&1 || { tail -n 30 $(TABLES_BUILD)/build.log; exit 1; }
	cp $(TABLES_BUILD)/obj_dir/tb_tables $@

# build the upgrade bench: 13-input fitter and classifier
$(TABLES_BUILD)/tb_tables_upgrade: $(TABLES_SOURCES) $(wildcard rtl/gen/upgrade/*.mem)
	rm -rf $(TABLES_BUILD)/obj_upgrade
	mkdir -p $(TABLES_BUILD)
	$(TABLES_VERILATOR) $(TABLES_VERILATOR_FLAGS) -DTABLES_UPGRADE --top-module tb_tables \
		--Mdir $(TABLES_BUILD)/obj_upgrade -o tb_tables_upgrade $(filter %.v %.sv,$^) \
		> $(TABLES_BUILD)/build_upgrade.log 2>&1 || { tail -n 30 $(TABLES_BUILD)/build_upgrade.log; exit 1; }
	cp $(TABLES_BUILD)/obj_upgrade/tb_tables_upgrade $@

# rewrite the committed vectors of both images
tables-vectors:
	$(PYTHON) $(TABLES_GENERATOR)

# committed vectors equal to a fresh generation, then both runs; either failing fails the target
test-unit-tables: $(TABLES_BUILD)/tb_tables $(TABLES_BUILD)/tb_tables_upgrade
	rm -rf $(TABLES_BUILD)/cases
	$(PYTHON) $(TABLES_GENERATOR) --out $(TABLES_BUILD)/cases
	for pair in $(TABLES_CASES):tables $(TABLES_UPGRADE_CASES):tables_upgrade; do \
		committed=$${pair%%:*}; fresh=$(TABLES_BUILD)/cases/$${pair##*:}; \
		diff -r -x README.md $$committed $$fresh > $(TABLES_BUILD)/vectors.diff \
			|| { head -n 20 $(TABLES_BUILD)/vectors.diff; \
			     echo "tables: $$committed differs from $(TABLES_GENERATOR); run make tables-vectors"; \
			     exit 1; }; \
	done
	status=0; \
	echo "tables: shipping run"; $(TABLES_BUILD)/tb_tables +cases=$(TABLES_CASES) || status=1; \
	echo "tables: upgrade run"; $(TABLES_BUILD)/tb_tables_upgrade +cases=$(TABLES_UPGRADE_CASES) || status=1; \
	exit $$status

TEST_TARGETS += test-unit-tables
