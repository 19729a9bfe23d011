# Pin bench of krump_top: Verilator builds, bench self-test on the loopback stand-in, CI and full runs

TOPBENCH_BUILD := $(BUILD)/topbench
TOPBENCH_SOURCES := tb/top/top_bench_pkg.sv tb/top/lane_serializer.sv tb/top/lane_deserializer.sv \
	tb/top/front_end_emulator.sv tb/top/timing_emulator.sv tb/top/output_checker.sv \
	tb/top/rgmii_phy_model.sv tb/top/ethernet_tester.sv tb/top/tb_top.sv
TOPBENCH_MODELS := $(wildcard sim/prims/*.v)
# Verilator jobs per build and simulations at a time, shared with the other CI targets
TOPBENCH_JOBS ?= 7
TOPBENCH_RUN_JOBS ?= 12
TOPBENCH_VERILATOR := verilator --binary --timing -j $(TOPBENCH_JOBS) --timescale 1ps/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-INITIALDLY \
	--top-module tb_top -y sim/prims -Irtl/gen
# every unit of krump_top must be real RTL: sources.py fails when a unit has no file
TOPBENCH_RTL = $(shell $(PYTHON) flow/sources.py)

.PHONY: topbench-loopback topbench-top topbench-top-handoff8 topbench-top-upgrade \
	test-topbench-self test-topbench topbench-full topbench-release top-vectors test-top-vectors \
	test-threshold-boundaries

# bench sources against the loopback stand-in
topbench-loopback:
	mkdir -p $(TOPBENCH_BUILD)/loopback
	scripts/stamp.sh $(TOPBENCH_BUILD)/loopback/stamp $(TOPBENCH_SOURCES) tb/top/loopback_board.sv \
	    tb/top/rgmii_echo.sv $(TOPBENCH_MODELS) -- \
	    $(TOPBENCH_VERILATOR) --no-sched-zero-delay -DTOPBENCH_LOOPBACK $(TOPBENCH_SOURCES) tb/top/loopback_board.sv \
	    tb/top/rgmii_echo.sv \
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
	$(PYTHON) tb/top/run_topbench.py self --build $(TOPBENCH_BUILD) --jobs $(TOPBENCH_RUN_JOBS)

# CI: empty, nominal, saturated (10,000 slots each), recovery, CLKDIVF phases, short DR-10, DR-12,
# and the upgrade image's low-threshold, page and first-access cases; the three models build side by side
test-topbench:
	$(MAKE) --no-print-directory -j 3 topbench-top topbench-top-handoff8 topbench-top-upgrade
	$(PYTHON) tb/top/run_topbench.py ci --build $(TOPBENCH_BUILD) --jobs $(TOPBENCH_RUN_JOBS)

# full DR-10 sweep at 0 and 8 ns hand-off delay, 10,000 slots per step, upgrade image, restarts
topbench-full: topbench-top topbench-top-handoff8 topbench-top-upgrade
	$(PYTHON) tb/top/run_topbench.py full --build $(TOPBENCH_BUILD)

# Ethernet, readout and reset cases of tests/cases/top_pins, written by tb/top/top_vectors.py
top-vectors:
	$(PYTHON) tb/top/top_vectors.py all

test-top-vectors:
	rm -rf $(TOPBENCH_BUILD)/top_pins
	$(PYTHON) tb/top/top_vectors.py all --out $(TOPBENCH_BUILD)/top_pins
	diff -r -q tests/cases/top_pins $(TOPBENCH_BUILD)/top_pins && \
	    echo "1 passed, 0 failed" || { echo "0 passed, 1 failed"; exit 1; }

# the threshold case sees the slot and phase at which each unit takes its threshold
test-threshold-boundaries:
	$(PYTHON) tb/top/threshold_boundaries.py

# full-length rate runs: readout at Poisson rates over 1,000 accepts and a sweep of rates, every
# engine under saturated occupancy over 100,000 slots (release only, a few hours of simulation)
topbench-release: topbench-top topbench-top-upgrade
	$(PYTHON) tb/top/run_topbench.py release --build $(TOPBENCH_BUILD) --jobs $(TOPBENCH_RUN_JOBS)

TEST_TARGETS += test-topbench-self test-topbench test-top-vectors test-threshold-boundaries
FULL_TARGETS += topbench-full
RELEASE_TARGETS += topbench-release
