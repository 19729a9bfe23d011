# Pin bench of krump_top: Verilator builds, bench self-test on the loopback stand-in, CI and full runs

TOPBENCH_BUILD := $(BUILD)/topbench
TOPBENCH_SOURCES := tb/top/top_bench_pkg.sv tb/top/lane_serializer.sv tb/top/lane_deserializer.sv \
	tb/top/front_end_emulator.sv tb/top/timing_emulator.sv tb/top/output_checker.sv tb/top/tb_top.sv
TOPBENCH_MODELS := $(wildcard sim/prims/*.v)
TOPBENCH_JOBS ?= 14
TOPBENCH_VERILATOR := verilator --binary --timing -j $(TOPBENCH_JOBS) --timescale 1ps/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-INITIALDLY \
	--top-module tb_top -y sim/prims -Irtl/gen
# every unit of krump_top must be real RTL: sources.py fails when a unit has no file
TOPBENCH_RTL = $(shell $(PYTHON) flow/sources.py)

.PHONY: topbench-loopback topbench-top topbench-top-handoff8 topbench-top-upgrade \
	test-topbench-self test-topbench topbench-full

# bench sources against the loopback stand-in
topbench-loopback:
	mkdir -p $(TOPBENCH_BUILD)/loopback
	scripts/stamp.sh $(TOPBENCH_BUILD)/loopback/stamp $(TOPBENCH_SOURCES) tb/top/loopback_board.sv \
	    $(TOPBENCH_MODELS) -- \
	    $(TOPBENCH_VERILATOR) --no-sched-zero-delay -DTOPBENCH_LOOPBACK $(TOPBENCH_SOURCES) tb/top/loopback_board.sv \
	    --Mdir $(TOPBENCH_BUILD)/loopback -o Vtb_top

# krump_top with hand-off delays of 0 and 8 ns (design review DR-12), and the upgrade image
topbench-top:
	@$(PYTHON) flow/sources.py > /dev/null || { echo "topbench-top: krump_top incomplete"; exit 1; }
	mkdir -p $(TOPBENCH_BUILD)/top
	scripts/stamp.sh $(TOPBENCH_BUILD)/top/stamp $(TOPBENCH_SOURCES) $(TOPBENCH_MODELS) rtl -- \
	    $(TOPBENCH_VERILATOR) -DKRUMP_SIM -DHANDOFF_DELAY_PS=0 $(TOPBENCH_RTL) $(TOPBENCH_SOURCES) \
	    --Mdir $(TOPBENCH_BUILD)/top -o Vtb_top

topbench-top-handoff8:
	@$(PYTHON) flow/sources.py > /dev/null || { echo "topbench-top-handoff8: krump_top incomplete"; exit 1; }
	mkdir -p $(TOPBENCH_BUILD)/top_handoff8
	scripts/stamp.sh $(TOPBENCH_BUILD)/top_handoff8/stamp $(TOPBENCH_SOURCES) $(TOPBENCH_MODELS) rtl -- \
	    $(TOPBENCH_VERILATOR) -DKRUMP_SIM -DHANDOFF_DELAY_PS=8000 $(TOPBENCH_RTL) $(TOPBENCH_SOURCES) \
	    --Mdir $(TOPBENCH_BUILD)/top_handoff8 -o Vtb_top

topbench-top-upgrade:
	@$(PYTHON) flow/sources.py > /dev/null || { echo "topbench-top-upgrade: krump_top incomplete"; exit 1; }
	mkdir -p $(TOPBENCH_BUILD)/top_upgrade
	scripts/stamp.sh $(TOPBENCH_BUILD)/top_upgrade/stamp $(TOPBENCH_SOURCES) $(TOPBENCH_MODELS) rtl -- \
	    $(TOPBENCH_VERILATOR) -DKRUMP_SIM -DHANDOFF_DELAY_PS=0 -GUPGRADE=1 $(TOPBENCH_RTL) \
	    $(TOPBENCH_SOURCES) --Mdir $(TOPBENCH_BUILD)/top_upgrade -o Vtb_top

# the bench's own checks must pass on the stand-in and fail on planted faults and bad vectors
test-topbench-self: topbench-loopback
	$(PYTHON) tb/top/run_topbench.py self --build $(TOPBENCH_BUILD)

# CI: empty, nominal, saturated (10,000 slots each), recovery, CLKDIVF phases, short DR-10, DR-12
test-topbench: topbench-top topbench-top-handoff8
	$(PYTHON) tb/top/run_topbench.py ci --build $(TOPBENCH_BUILD)

# full DR-10 sweep at 0 and 8 ns hand-off delay, 10,000 slots per step, upgrade image, restarts
topbench-full: topbench-top topbench-top-handoff8 topbench-top-upgrade
	$(PYTHON) tb/top/run_topbench.py full --build $(TOPBENCH_BUILD)

TEST_TARGETS += test-topbench-self test-topbench
FULL_TARGETS += topbench-full
