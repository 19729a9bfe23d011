# Links: lint of the serial receive and transmit paths, out-of-context build of link_rx

LINK_BUILD := $(BUILD)/link
LINK_RTL := rtl/link/gray_fifo.v rtl/link/lane_align.v rtl/link/lane_gearbox.v \
	rtl/link/lane_group.v rtl/link/lane_monitor.v rtl/link/link_rx.v rtl/link/link_sync.v \
	rtl/link/out_link.v rtl/link/timing_rx.v
LINK_PRIMS := rtl/prims/prim_iddrx2f.v rtl/prims/prim_oddrx2f.v rtl/prims/prim_delayf.v
LINK_MODELS := sim/prims/IDDRX2F.v sim/prims/ODDRX2F.v sim/prims/DELAYF.v
LINK_LINT := verilator --lint-only -Wall
LINK_OOC_FREQ := 167

.PHONY: lint-link ooc-link test-unit-lane-down test-unit-train-timeout

# lint every link top, both link_rx sides, and the primitive wrappers on their models
lint-link:
	@for top in "link_rx" "link_rx -GRIGHT_SIDE=1" "timing_rx" "out_link"; do \
	  echo "lint-link: $$top"; \
	  $(LINK_LINT) --top-module $$top $(LINK_RTL) || exit 1; \
	done
	@for prim in prim_iddrx2f prim_oddrx2f prim_delayf; do \
	  echo "lint-link: $$prim"; \
	  $(LINK_LINT) --timing --timescale 1ps/1ps --top-module $$prim $(LINK_PRIMS) $(LINK_MODELS) \
	    || exit 1; \
	done
	@echo "lint-link: clean"

# synthesise and place link_rx alone at 167 MHz, left and right (outside CI)
ooc-link:
	mkdir -p $(LINK_BUILD)/ooc
	for side in 0 1; do \
	  TMPDIR=/tmp yosys -q -l $(LINK_BUILD)/ooc/yosys_$$side.log \
	    -p "read_verilog $(LINK_RTL); chparam -set RIGHT_SIDE $$side link_rx; \
	        synth_ecp5 -top link_rx -json $(LINK_BUILD)/ooc/link_rx_$$side.json; \
	        tee -o $(LINK_BUILD)/ooc/stat_$$side.txt stat" || exit 1; \
	done
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --freq $(LINK_OOC_FREQ) \
	  --seed 1 --json $(LINK_BUILD)/ooc/link_rx_0.json --report $(LINK_BUILD)/ooc/report_0.json \
	  -l $(LINK_BUILD)/ooc/nextpnr_0.log & left=$$!; \
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --freq $(LINK_OOC_FREQ) \
	  --seed 1 --json $(LINK_BUILD)/ooc/link_rx_1.json --report $(LINK_BUILD)/ooc/report_1.json \
	  -l $(LINK_BUILD)/ooc/nextpnr_1.log & right=$$!; \
	wait $$left; left_status=$$?; wait $$right; right_status=$$?; \
	[ $$left_status -eq 0 ] && [ $$right_status -eq 0 ]
	@for side in 0 1; do \
	  echo "ooc-link: RIGHT_SIDE=$$side"; \
	  grep -E "TRELLIS_(COMB|FF|RAMW):" $(LINK_BUILD)/ooc/nextpnr_$$side.log; \
	  grep "Max frequency" $(LINK_BUILD)/ooc/nextpnr_$$side.log | tail -2; \
	done

# TRAIN time-out, LANE_DOWN and rejoin rules of the recovery sequencer
$(LINK_BUILD)/lane_down/tb_lane_down: tb/unit/link/tb_lane_down.sv rtl/ctrl/recovery_sequencer.v \
		tb/unit/out_link/out_link_stop_model.sv tb/unit/common/unit_bench.svh
	rm -rf $(LINK_BUILD)/lane_down
	mkdir -p $(LINK_BUILD)/lane_down
	verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  -Itb/unit/common --top-module tb_lane_down --Mdir $(LINK_BUILD)/lane_down/obj \
	  -o tb_lane_down tb/unit/link/tb_lane_down.sv rtl/ctrl/recovery_sequencer.v \
	  tb/unit/out_link/out_link_stop_model.sv \
	  > $(LINK_BUILD)/lane_down/build.log 2>&1 || { tail -n 30 $(LINK_BUILD)/lane_down/build.log; exit 1; }
	cp $(LINK_BUILD)/lane_down/obj/tb_lane_down $@

test-unit-lane-down: $(LINK_BUILD)/lane_down/tb_lane_down
	$<

# TRAIN time-out with one real link receiver: dead, slow and failing lanes
TRAIN_TIMEOUT_SOURCES := tb/unit/link/tb_train_timeout.sv rtl/ctrl/recovery_sequencer.v \
	rtl/ctrl/sync_level.v tb/unit/out_link/out_link_stop_model.sv $(LINK_RTL)

$(LINK_BUILD)/train_timeout/tb_train_timeout: $(TRAIN_TIMEOUT_SOURCES) tb/unit/common/unit_bench.svh
	rm -rf $(LINK_BUILD)/train_timeout
	mkdir -p $(LINK_BUILD)/train_timeout
	verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  -Itb/unit/common --top-module tb_train_timeout --Mdir $(LINK_BUILD)/train_timeout/obj \
	  -o tb_train_timeout $(TRAIN_TIMEOUT_SOURCES) \
	  > $(LINK_BUILD)/train_timeout/build.log 2>&1 || { tail -n 30 $(LINK_BUILD)/train_timeout/build.log; exit 1; }
	cp $(LINK_BUILD)/train_timeout/obj/tb_train_timeout $@

test-unit-train-timeout: $(LINK_BUILD)/train_timeout/tb_train_timeout
	$<

TEST_TARGETS += lint-link test-unit-lane-down test-unit-train-timeout
FULL_TARGETS += ooc-link
