# Finder: segment windows, Hough finders and track schedulers (rtl/find)

FIND_RTL := rtl/find
FIND_BUILD := $(BUILD)/find
FIND_OOC := $(FIND_BUILD)/ooc
FIND_SOURCES := $(FIND_RTL)/seg_window_store.v $(FIND_RTL)/seg_window.v \
                $(FIND_RTL)/hough_finder.v $(FIND_RTL)/track_scheduler.v
FIND_TABLES := rtl/gen/hough_patterns.vh

.PHONY: lint-find ooc-find

# lint every unit with each parameter set it is built with
lint-find:
	@set -e; \
	for superlayer in 0 1 2 3 4 5 6 7; do \
	  cells=$$((128 + 32 * superlayer)); axial=$$(( superlayer % 2 == 0 ? 1 : 0 )); \
	  echo "lint seg_window SL=$$superlayer AXIAL=$$axial N_CELLS=$$cells"; \
	  verilator --lint-only --quiet-stats -Wall -I$(FIND_RTL) --top-module seg_window \
	    -GSL=$$superlayer -GAXIAL=$$axial -GN_CELLS=$$cells \
	    $(FIND_RTL)/seg_window.v $(FIND_RTL)/seg_window_store.v; \
	done; \
	for quadrant in 0 1 2 3; do \
	  echo "lint hough_finder QUADRANT=$$quadrant"; \
	  verilator --lint-only --quiet-stats -Wall -Irtl/gen --top-module hough_finder -GQUADRANT=$$quadrant \
	    $(FIND_RTL)/hough_finder.v; \
	  echo "lint track_scheduler QUADRANT=$$quadrant"; \
	  verilator --lint-only --quiet-stats -Wall -Irtl/gen --top-module track_scheduler -GQUADRANT=$$quadrant \
	    $(FIND_RTL)/track_scheduler.v; \
	done; \
	echo "lint-find: 16 units clean"

TEST_TARGETS += lint-find

# Out-of-context synthesis and place and route of each unit at 167 MHz (outside CI).
# Units: name, top module and parameters.
FIND_OOC_UNITS := window_sl6 window_sl7 finder_q0 finder_q3 scheduler_q1
find_top_window_sl6 := seg_window
find_params_window_sl6 := -chparam SL 6 -chparam AXIAL 1 -chparam N_CELLS 320
find_top_window_sl7 := seg_window
find_params_window_sl7 := -chparam SL 7 -chparam AXIAL 0 -chparam N_CELLS 352
find_top_finder_q0 := hough_finder
find_params_finder_q0 := -chparam QUADRANT 0
find_top_finder_q3 := hough_finder
find_params_finder_q3 := -chparam QUADRANT 3
find_top_scheduler_q1 := track_scheduler
find_params_scheduler_q1 := -chparam QUADRANT 1
FIND_OOC_FREQ := 167
FIND_OOC_SEED := 1

# synthesis of one unit, skipped while its sources and command are unchanged
define find_synth
	TMPDIR=/tmp scripts/stamp.sh $(FIND_OOC)/$(1).synth.stamp $(FIND_SOURCES) $(FIND_TABLES) -- \
	  yosys -q -l $(FIND_OOC)/$(1).synth.log \
	  -p "read_verilog -defer -Irtl/gen $(FIND_SOURCES); \
	      hierarchy -top $(find_top_$(1)) $(find_params_$(1)); \
	      synth_ecp5 -nowidelut -top $(find_top_$(1)) -json $(FIND_OOC)/$(1).json; \
	      tee -q -o $(FIND_OOC)/$(1).stat.txt stat"
endef

# place and route of one unit; a missed frequency is recorded and fails the target at the end
define find_pnr
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --freq $(FIND_OOC_FREQ) \
	  --seed $(FIND_OOC_SEED) --json $(FIND_OOC)/$(1).json --log $(FIND_OOC)/$(1).pnr.log \
	  --report $(FIND_OOC)/$(1).report.json > /dev/null 2>&1 \
	  || echo "$(1)" >> $(FIND_OOC)/failed.txt
endef

ooc-find:
	@mkdir -p $(FIND_OOC)
	@rm -f $(FIND_OOC)/failed.txt $(FIND_OOC)/summary.txt
	@echo "ooc-find: synthesis of $(FIND_OOC_UNITS)"
	@$(foreach unit,$(FIND_OOC_UNITS),($(call find_synth,$(unit)) || echo "$(unit) synthesis" >> $(FIND_OOC)/failed.txt) &) wait
	@echo "ooc-find: place and route at $(FIND_OOC_FREQ) MHz, seed $(FIND_OOC_SEED)"
	@$(foreach unit,$(FIND_OOC_UNITS),($(call find_pnr,$(unit))) &) wait
	@printf '%-14s %6s %6s %4s %5s %6s %9s\n' unit LUT4 FF EBR MULT CCU2C Fmax_MHz > $(FIND_OOC)/summary.txt
	@for unit in $(FIND_OOC_UNITS); do \
	  stat=$(FIND_OOC)/$$unit.stat.txt; log=$(FIND_OOC)/$$unit.pnr.log; \
	  count() { awk -v cell=$$1 '$$2 == cell { n = $$1 } END { print n + 0 }' $$stat 2>/dev/null || echo 0; }; \
	  fmax=$$(grep -o "Max frequency for clock 'clk125': [0-9.]*" $$log 2>/dev/null | tail -1 | awk '{print $$NF}'); \
	  printf '%-14s %6s %6s %4s %5s %6s %9s\n' $$unit $$(count LUT4) $$(count TRELLIS_FF) \
	    $$(count DP16KD) $$(count MULT18X18D) $$(count CCU2C) $${fmax:-none} >> $(FIND_OOC)/summary.txt; \
	done
	@cat $(FIND_OOC)/summary.txt
	@if [ -s $(FIND_OOC)/failed.txt ]; then echo "ooc-find: failed: $$(tr '\n' ' ' < $(FIND_OOC)/failed.txt)"; exit 1; fi
	@echo "ooc-find: every unit meets $(FIND_OOC_FREQ) MHz"

FULL_TARGETS += ooc-find
