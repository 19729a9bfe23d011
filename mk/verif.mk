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
VERIF_FITTER_SOURCES := tb/unit/fitter/tb_fitter.sv rtl/fit/fitter_engine.v rtl/ctrl/area_register.v rtl/fit/weight_memory.v \
	rtl/fit/activation_table.v $(wildcard rtl/gen/fit_*.mem)
VERIF_CLASSIFIER_SOURCES := tb/unit/classifier/tb_classifier.sv rtl/fit/classifier_engine.v rtl/ctrl/area_register.v \
	rtl/fit/weight_memory.v rtl/fit/activation_table.v $(wildcard rtl/gen/cls_*.mem)
VERIF_LINK_SOURCES := tb/unit/link/tb_link.sv rtl/link/link_rx.v rtl/link/lane_gearbox.v \
	rtl/link/lane_align.v rtl/link/lane_group.v rtl/link/lane_monitor.v rtl/link/gray_fifo.v \
	rtl/link/link_sync.v
VERIF_WINDOW_SOURCES := tb/unit/window/tb_window.sv rtl/find/seg_window.v rtl/find/seg_window_store.v
VERIF_SCHEDULER_SOURCES := tb/unit/scheduler/tb_scheduler.sv rtl/find/track_scheduler.v \
	rtl/find/lookup_entry.v rtl/gen/hough_patterns.vh
VERIF_DECISION_SOURCES := tb/unit/decision/tb_decision.sv rtl/decide/decision.v

$(eval $(call verif_bench,finder,tb_finder,$(VERIF_FINDER_SOURCES)))
$(eval $(call verif_bench,builder,tb_builder,$(VERIF_BUILDER_SOURCES)))
$(eval $(call verif_bench,fitter,tb_fitter,$(VERIF_FITTER_SOURCES)))
$(eval $(call verif_bench,classifier,tb_classifier,$(VERIF_CLASSIFIER_SOURCES)))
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

# input builder: nominal and saturated vectors, DR-3 random event times and entries
test-unit-builder: $(VERIF_BUILD)/builder/tb_builder
	$(PYTHON) tb/unit/builder/random_t0_vectors.py $(VERIF_BUILD)/builder/builder_random_t0.hex
	@status=0; \
	for tag in nominal saturated; do \
	  echo "builder $$tag"; $< +vectors=$(VERIF_CASES)/builder_$$tag.hex || status=1; \
	done; \
	echo "builder DR-3 random t0"; \
	$< +vectors=$(VERIF_BUILD)/builder/builder_random_t0.hex || status=1; \
	for at in $(VERIF_RESET_SLOTS); do \
	  echo "builder reset at $$at"; \
	  $< +vectors=$(VERIF_CASES)/builder_saturated.hex +reset_at=$$at || status=1; \
	done; \
	exit $$status

# page-1 tables loaded through the engines' write port, and candidates on both pages
$(VERIF_BUILD)/pages/network_pages.hex: tb/unit/fitter/page_vectors.py model/krump/network.py \
		model/krump/export.py model/krump/data/weights.npz
	$(PYTHON) tb/unit/fitter/page_vectors.py $(VERIF_BUILD)/pages

# fitter engine: network vectors, back to back, DR-1 weight reads, DR-2 page-1 load
test-unit-fitter: $(VERIF_BUILD)/fitter/tb_fitter $(VERIF_BUILD)/pages/network_pages.hex
	@status=0; \
	$< +vectors=$(VERIF_CASES)/network.hex || status=1; \
	echo "fitter page-1 load"; \
	$< +vectors=$(VERIF_BUILD)/pages/network_pages.hex +load=$(VERIF_BUILD)/pages/fitter_load.hex \
	  || status=1; \
	for at in $(VERIF_RESET_SLOTS); do \
	  echo "fitter reset at $$at"; $< +vectors=$(VERIF_CASES)/network.hex +reset_at=$$at || status=1; \
	done; \
	exit $$status

# classifier engine: network vectors, back to back, DR-1 weight reads, DR-2 page-1 load
test-unit-classifier: $(VERIF_BUILD)/classifier/tb_classifier $(VERIF_BUILD)/pages/network_pages.hex
	@status=0; \
	$< +vectors=$(VERIF_CASES)/network.hex || status=1; \
	echo "classifier page-1 load"; \
	$< +vectors=$(VERIF_BUILD)/pages/network_pages.hex \
	  +load=$(VERIF_BUILD)/pages/classifier_load.hex || status=1; \
	for at in $(VERIF_RESET_SLOTS); do \
	  echo "classifier reset at $$at"; $< +vectors=$(VERIF_CASES)/network.hex +reset_at=$$at || status=1; \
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

# decision, shipping and upgrade image
test-unit-decision: $(VERIF_BUILD)/decision/tb_decision
	@status=0; \
	$< +vectors=$(VERIF_CASES)/decision.hex || status=1; \
	for at in $(VERIF_RESET_SLOTS); do \
	  echo "decision reset at $$at"; $< +vectors=$(VERIF_CASES)/decision.hex +reset_at=$$at || status=1; \
	done; \
	exit $$status

TEST_TARGETS += test-model-py $(addprefix test-unit-,$(VERIF_UNITS))
# the fitter and classifier benches share the page-1 vectors
TEST_AFTER += test-unit-classifier:test-unit-fitter
