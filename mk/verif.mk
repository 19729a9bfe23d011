# Verification: model tests (pytest) and unit benches driven by the model's vectors

VERIF_BUILD := $(BUILD)/verif
VERIF_CASES := tests/cases/unit
VERIF_COMMON := tb/unit/common
VERILATOR ?= verilator
VERIF_VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	-I$(VERIF_COMMON) -Irtl/gen

VERIF_UNITS := finder builder fitter link window scheduler decision classifier
# local slots of the mid-traffic reset runs (Specification, section 12: valid = 0 in reset)
VERIF_RESET_SLOTS := 1300 1900

.PHONY: test-model-py $(addprefix test-unit-,$(VERIF_UNITS))

# pytest of the model against the specification
test-model-py:
	$(PYTHON) -m pytest -q model/tests

# build one bench: $(1) build name, $(2) top module, $(3) sources, $(4) extra flags
define verif_bench
$(VERIF_BUILD)/$(1)/$(2): $(3) $(VERIF_COMMON)/unit_bench.svh $(VERIF_COMMON)/unit_slot_clock.sv
	rm -rf $(VERIF_BUILD)/$(1)/obj_dir
	mkdir -p $(VERIF_BUILD)/$(1)
	$(VERILATOR) $(VERIF_VERILATOR_FLAGS) $(4) --top-module $(2) --Mdir $(VERIF_BUILD)/$(1)/obj_dir \
		-o $(2) $(VERIF_COMMON)/unit_slot_clock.sv $(filter %.v %.sv,$(3)) \
		> $(VERIF_BUILD)/$(1)/build.log 2>&1 || { tail -n 30 $(VERIF_BUILD)/$(1)/build.log; exit 1; }
	cp $(VERIF_BUILD)/$(1)/obj_dir/$(2) $$@
endef

VERIF_FINDER_SOURCES := tb/unit/finder/tb_finder.sv rtl/find/hough_finder.v rtl/gen/hough_patterns.vh
VERIF_BUILDER_SOURCES := tb/unit/builder/tb_builder.sv rtl/build/input_builder.v rtl/find/lookup_entry.v rtl/gen/builder_tables.vh
VERIF_ENGINE_RTL := rtl/ctrl/area_register.v rtl/fit/weight_memory.v rtl/fit/activation_table.v
VERIF_FITTER_SOURCES := tb/unit/fitter/tb_fitter.sv rtl/fit/fitter_engine.v $(VERIF_ENGINE_RTL) \
	$(wildcard rtl/gen/fit_*.mem)
# upgrade tables in layout 1; named one by one, so that a missing image stops the build
VERIF_UPGRADE_MEM ?= rtl/gen/upgrade
VERIF_FITTER_UPGRADE_MEM := $(foreach name,w0 w1 w2 w3 w4 act1 act2,$(VERIF_UPGRADE_MEM)/fit_$(name).mem)
VERIF_CLASSIFIER_MEM := $(foreach name,w0 w1 w2 act1 act2,$(VERIF_UPGRADE_MEM)/cls_$(name).mem)
VERIF_FITTER_UPGRADE_SOURCES := tb/unit/fitter/tb_fitter.sv rtl/fit/fitter_engine.v $(VERIF_ENGINE_RTL) \
	$(VERIF_FITTER_UPGRADE_MEM)
VERIF_CLASSIFIER_SOURCES := tb/unit/classifier/tb_classifier.sv rtl/fit/classifier_engine.v $(VERIF_ENGINE_RTL) \
	$(VERIF_CLASSIFIER_MEM)
VERIF_LINK_SOURCES := tb/unit/link/tb_link.sv rtl/link/link_rx.v rtl/link/lane_gearbox.v \
	rtl/link/lane_align.v rtl/link/lane_group.v rtl/link/lane_monitor.v rtl/link/gray_fifo.v \
	rtl/link/link_sync.v
VERIF_WINDOW_SOURCES := tb/unit/window/tb_window.sv rtl/find/seg_window.v rtl/find/seg_window_store.v
VERIF_SCHEDULER_SOURCES := tb/unit/scheduler/tb_scheduler.sv rtl/find/track_scheduler.v \
	rtl/find/lookup_entry.v rtl/gen/hough_patterns.vh
VERIF_DECISION_SOURCES := tb/unit/decision/tb_decision.sv rtl/decide/decision.v

$(eval $(call verif_bench,finder,tb_finder,$(VERIF_FINDER_SOURCES)))
$(eval $(call verif_bench,builder,tb_builder,$(VERIF_BUILDER_SOURCES)))
$(eval $(call verif_bench,builder_upgrade,tb_builder,$(VERIF_BUILDER_SOURCES),-GUPGRADE=1))
$(eval $(call verif_bench,fitter,tb_fitter,$(VERIF_FITTER_SOURCES)))
$(eval $(call verif_bench,fitter_upgrade,tb_fitter,$(VERIF_FITTER_UPGRADE_SOURCES),\
	-GINPUTS=13 -GWEIGHT_DIR='"$(VERIF_UPGRADE_MEM)/"'))
$(eval $(call verif_bench,classifier,tb_classifier,$(VERIF_CLASSIFIER_SOURCES),\
	-GWEIGHT_DIR='"$(VERIF_UPGRADE_MEM)/"'))
$(eval $(call verif_bench,link,tb_link,$(VERIF_LINK_SOURCES)))
$(eval $(call verif_bench,link_right,tb_link,$(VERIF_LINK_SOURCES),-GRIGHT=1))
$(eval $(call verif_bench,window,tb_window,$(VERIF_WINDOW_SOURCES)))
$(eval $(call verif_bench,scheduler,tb_scheduler,$(VERIF_SCHEDULER_SOURCES)))
$(eval $(call verif_bench,decision,tb_decision,$(VERIF_DECISION_SOURCES)))

# Hough finder: nominal and saturated vectors, DR-6 boundary sweep
test-unit-finder: $(VERIF_BUILD)/finder/tb_finder
	@status=0; \
	for tag in nominal saturated; do \
	  echo "finder $$tag"; $< +vectors=$(VERIF_CASES)/finder_$$tag.hex || status=1; \
	done; \
	echo "finder DR-6 sweep"; $< +dr6=$(VERIF_CASES)/dr6_sweep || status=1; \
	for at in $(VERIF_RESET_SLOTS); do \
	  echo "finder reset at $$at"; \
	  $< +vectors=$(VERIF_CASES)/finder_nominal.hex +reset_at=$$at || status=1; \
	done; \
	exit $$status

# input builder: nominal and saturated vectors, DR-3 random event times and entries; in the upgrade
# build also x[12] on the model's upgrade vectors and the directed occupancy cases (DR-14), and
# selections presented ahead that are never released
VERIF_BUILDER_UPGRADE_VECTORS := $(VERIF_CASES)/builder_nominal_upgrade.hex $(VERIF_CASES)/builder_saturated_upgrade.hex

$(VERIF_BUILD)/builder/builder_random_t0.hex: tb/unit/builder/random_t0_vectors.py model/krump/model.py
	mkdir -p $(dir $@)
	$(PYTHON) tb/unit/builder/random_t0_vectors.py $@

$(VERIF_BUILD)/builder/builder_occupancy.hex: tb/unit/builder/occupancy_vectors.py model/krump/model.py
	mkdir -p $(dir $@)
	$(PYTHON) tb/unit/builder/occupancy_vectors.py $@

test-unit-builder: $(VERIF_BUILD)/builder/tb_builder $(VERIF_BUILD)/builder_upgrade/tb_builder \
		$(VERIF_BUILD)/builder/builder_random_t0.hex $(VERIF_BUILD)/builder/builder_occupancy.hex \
		$(VERIF_BUILDER_UPGRADE_VECTORS)
	@status=0; shipping=$(VERIF_BUILD)/builder/tb_builder; upgrade=$(VERIF_BUILD)/builder_upgrade/tb_builder; \
	for tag in nominal saturated; do \
	  echo "builder $$tag"; $$shipping +vectors=$(VERIF_CASES)/builder_$$tag.hex || status=1; \
	done; \
	echo "builder DR-3 random t0"; \
	$$shipping +vectors=$(VERIF_BUILD)/builder/builder_random_t0.hex || status=1; \
	for at in $(VERIF_RESET_SLOTS); do \
	  echo "builder reset at $$at"; \
	  $$shipping +vectors=$(VERIF_CASES)/builder_saturated.hex +reset_at=$$at || status=1; \
	done; \
	echo "builder occupancy cases, shipping image, with phantom selections"; \
	$$shipping +vectors=$(VERIF_BUILD)/builder/builder_occupancy.hex +phantoms=40 || status=1; \
	for tag in nominal saturated; do \
	  echo "builder upgrade $$tag"; $$upgrade +vectors=$(VERIF_CASES)/builder_$${tag}_upgrade.hex || status=1; \
	done; \
	echo "builder upgrade occupancy cases"; \
	$$upgrade +vectors=$(VERIF_BUILD)/builder/builder_occupancy.hex || status=1; \
	echo "builder upgrade occupancy cases with phantom selections"; \
	$$upgrade +vectors=$(VERIF_BUILD)/builder/builder_occupancy.hex +phantoms=40 || status=1; \
	echo "builder upgrade DR-3 random t0, phantom selections"; \
	$$upgrade +vectors=$(VERIF_BUILD)/builder/builder_random_t0.hex +phantoms=20 || status=1; \
	for at in $(VERIF_RESET_SLOTS); do \
	  echo "builder upgrade reset at $$at"; \
	  $$upgrade +vectors=$(VERIF_CASES)/builder_saturated_upgrade.hex +reset_at=$$at || status=1; \
	done; \
	exit $$status

# page-1 tables loaded through the engines' write port, and candidates on both pages
$(VERIF_BUILD)/pages/network_pages.hex: tb/unit/fitter/page_vectors.py model/krump/network.py \
		model/krump/export.py model/krump/data/weights.npz
	$(PYTHON) tb/unit/fitter/page_vectors.py $(VERIF_BUILD)/pages

# the same for the upgrade image in layout 1, outputs from the script's own forward pass
$(VERIF_BUILD)/pages_upgrade/network_pages.hex: tb/unit/fitter/upgrade_page_vectors.py \
		$(VERIF_FITTER_UPGRADE_MEM) $(VERIF_CLASSIFIER_MEM)
	$(PYTHON) tb/unit/fitter/upgrade_page_vectors.py $(VERIF_BUILD)/pages_upgrade $(VERIF_UPGRADE_MEM)

# fitter engine, both images: network vectors, back to back, DR-1 weight reads, DR-2 page-1 load;
# the upgrade also with x[12] present only in its schedule cycle
test-unit-fitter: $(VERIF_BUILD)/fitter/tb_fitter $(VERIF_BUILD)/fitter_upgrade/tb_fitter \
		$(VERIF_BUILD)/pages/network_pages.hex $(VERIF_BUILD)/pages_upgrade/network_pages.hex \
		$(VERIF_CASES)/network_upgrade.hex
	@status=0; shipping=$(VERIF_BUILD)/fitter/tb_fitter; upgrade=$(VERIF_BUILD)/fitter_upgrade/tb_fitter; \
	$$shipping +vectors=$(VERIF_CASES)/network.hex || status=1; \
	echo "fitter page-1 load"; \
	$$shipping +vectors=$(VERIF_BUILD)/pages/network_pages.hex +load=$(VERIF_BUILD)/pages/fitter_load.hex \
	  || status=1; \
	for at in $(VERIF_RESET_SLOTS); do \
	  echo "fitter reset at $$at"; $$shipping +vectors=$(VERIF_CASES)/network.hex +reset_at=$$at || status=1; \
	done; \
	echo "fitter upgrade, 13 inputs"; \
	$$upgrade +vectors=$(VERIF_CASES)/network_upgrade.hex || status=1; \
	echo "fitter upgrade, x12 only in cycle 12"; \
	$$upgrade +vectors=$(VERIF_CASES)/network_upgrade.hex +x12_window=cycle || status=1; \
	echo "fitter upgrade page-1 load, layout 1"; \
	$$upgrade +vectors=$(VERIF_BUILD)/pages_upgrade/network_pages.hex \
	  +load=$(VERIF_BUILD)/pages_upgrade/fitter_load.hex || status=1; \
	for at in $(VERIF_RESET_SLOTS); do \
	  echo "fitter upgrade reset at $$at"; \
	  $$upgrade +vectors=$(VERIF_CASES)/network_upgrade.hex +reset_at=$$at || status=1; \
	done; \
	exit $$status

# classifier engine, upgrade image only (13 inputs): network vectors, back to back, DR-1 weight
# reads, DR-2 page-1 load in layout 1, x[12] present only in its schedule cycle
test-unit-classifier: $(VERIF_BUILD)/classifier/tb_classifier $(VERIF_BUILD)/pages_upgrade/network_pages.hex \
		$(VERIF_CASES)/network_upgrade.hex
	@status=0; \
	$< +vectors=$(VERIF_CASES)/network_upgrade.hex || status=1; \
	echo "classifier, x12 only in cycle 12"; \
	$< +vectors=$(VERIF_CASES)/network_upgrade.hex +x12_window=cycle || status=1; \
	echo "classifier page-1 load, layout 1"; \
	$< +vectors=$(VERIF_BUILD)/pages_upgrade/network_pages.hex \
	  +load=$(VERIF_BUILD)/pages_upgrade/classifier_load.hex || status=1; \
	for at in $(VERIF_RESET_SLOTS); do \
	  echo "classifier reset at $$at"; \
	  $< +vectors=$(VERIF_CASES)/network_upgrade.hex +reset_at=$$at || status=1; \
	done; \
	exit $$status

# link receiver, left and right: every bit offset over two slots, DR-7 payloads
test-unit-link: $(VERIF_BUILD)/link/tb_link $(VERIF_BUILD)/link_right/tb_link
	@status=0; \
	echo "link left"; \
	$(VERIF_BUILD)/link/tb_link +links=tests/cases/top_nominal/links.hex +runs=40 || status=1; \
	for phase in 0.5 3 7.5; do \
	  echo "link right, clk125_r $$phase ns late"; \
	  $(VERIF_BUILD)/link_right/tb_link +links=tests/cases/top_nominal/links.hex +runs=40 \
	    +right_phase_ns=$$phase +seed=2 || status=1; \
	done; \
	exit $$status

# segment windows: all eight superlayers, nominal and saturated
test-unit-window: $(VERIF_BUILD)/window/tb_window
	@status=0; \
	for tag in nominal saturated; do \
	  $< +tag=$$tag +cases=$(VERIF_CASES) || status=1; \
	done; \
	exit $$status

# track scheduler: nominal and saturated selections, PAGE_SWITCH_SLOT ahead and already passed
test-unit-scheduler: $(VERIF_BUILD)/scheduler/tb_scheduler
	@status=0; \
	for tag in nominal saturated; do \
	  $< +vectors=$(VERIF_CASES)/scheduler_$$tag.hex || status=1; \
	done; \
	for switch in 1500 41500; do \
	  echo "scheduler page switch at $$switch"; \
	  $< +vectors=$(VERIF_CASES)/scheduler_nominal.hex +page_switch=$$switch || status=1; \
	done; \
	for at in $(VERIF_RESET_SLOTS); do \
	  echo "scheduler reset at $$at"; \
	  $< +vectors=$(VERIF_CASES)/scheduler_saturated.hex +reset_at=$$at || status=1; \
	done; \
	exit $$status

# decision, shipping and upgrade image: the model's vectors with LOW_PRESCALE 0 and 3, the model's
# low-threshold vectors, the directed low-threshold stimulus (section 4.9 rules, register edges,
# reset alone, counter wrap)
$(VERIF_BUILD)/decision/low_directed.hex: tb/unit/decision/low_directed_vectors.py
	mkdir -p $(dir $@)
	$(PYTHON) tb/unit/decision/low_directed_vectors.py $@

test-unit-decision: $(VERIF_BUILD)/decision/tb_decision $(VERIF_BUILD)/decision/low_directed.hex \
		$(VERIF_CASES)/decision_low.hex
	@status=0; \
	$< +vectors=$(VERIF_CASES)/decision.hex || status=1; \
	echo "decision, LOW_PRESCALE 3"; \
	$< +vectors=$(VERIF_CASES)/decision.hex +low_prescale=3 || status=1; \
	for at in $(VERIF_RESET_SLOTS); do \
	  echo "decision reset at $$at"; $< +vectors=$(VERIF_CASES)/decision.hex +reset_at=$$at || status=1; \
	done; \
	echo "decision, the model's low-threshold vectors"; \
	$< +low_vectors=$(VERIF_CASES)/decision_low.hex || status=1; \
	for at in $(VERIF_RESET_SLOTS); do \
	  echo "decision low-threshold vectors, reset at $$at"; \
	  $< +low_vectors=$(VERIF_CASES)/decision_low.hex +reset_at=$$at || status=1; \
	done; \
	echo "decision, directed low-threshold cases"; \
	$< +directed=$(VERIF_BUILD)/decision/low_directed.hex || status=1; \
	exit $$status

TEST_TARGETS += test-model-py $(addprefix test-unit-,$(VERIF_UNITS))
# the fitter and classifier benches share the page-1 vectors
TEST_AFTER += test-unit-classifier:test-unit-fitter
