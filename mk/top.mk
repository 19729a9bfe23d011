# Top level: pins, constraints and lint of rtl/top and rtl/ctrl

TOP_BUILD := $(BUILD)/top
# device database and cell library wherever this machine installed them
TRELLIS_DATABASE ?= $(firstword $(wildcard \
    /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json \
    /usr/share/fpga-trellis/database/ECP5/LFE5U-85F/iodb.json \
    /usr/share/trellis/database/ECP5/LFE5U-85F/iodb.json) \
    /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json)
ECP5_CELLS ?= $(shell yosys-config --datdir 2>/dev/null || echo /usr/local/share/yosys)/ecp5/cells_bb.v

.PHONY: pins test-pins lint-top

# regenerate constraints/krump.lpf and doc/pins.md from the device database
pins:
	$(PYTHON) scripts/pins.py --database $(TRELLIS_DATABASE)

# the committed LPF and pin table must equal what the script writes now
test-pins:
	mkdir -p $(TOP_BUILD)
	$(PYTHON) scripts/pins.py --database $(TRELLIS_DATABASE) \
	    --lpf $(TOP_BUILD)/krump.lpf --table $(TOP_BUILD)/pins.md
	diff -u constraints/krump.lpf $(TOP_BUILD)/krump.lpf
	diff -u doc/pins.md $(TOP_BUILD)/pins.md
	@echo "test-pins: committed pin files match the generator"

# Verilator -Wall on rtl/top and rtl/ctrl; other areas are linted by their own targets
lint-top:
	@test -f $(ECP5_CELLS) || { echo "lint-top: $(ECP5_CELLS) missing"; exit 1; }
	mkdir -p $(TOP_BUILD)
	$(PYTHON) flow/sources.py | sed "s|^|$(CURDIR)/|" > $(TOP_BUILD)/lint_sources.txt
	verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module krump_top -Irtl/gen flow/lint.vlt \
	    $(ECP5_CELLS) sim/prims/DP16KD.v $$(cat $(TOP_BUILD)/lint_sources.txt)
	verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module krump_top -GUPGRADE=1 -Irtl/gen flow/lint.vlt \
	    $(ECP5_CELLS) sim/prims/DP16KD.v $$(cat $(TOP_BUILD)/lint_sources.txt)
	@echo "lint-top: krump_top clean in both images"

TEST_TARGETS += lint-top test-pins

# control unit bench: rules of sections 3.2, 4.1, 6.2, 6.3, 7.1, 7.2
CTRL_BENCH_RTL := rtl/ctrl/slot_timing.v rtl/ctrl/slot_timing_copy.v rtl/ctrl/area_register.v \
	rtl/ctrl/clkdiv_phase_check.v rtl/ctrl/clk100_slot_phase.v rtl/ctrl/clock_monitor.v rtl/ctrl/recovery_sequencer.v

.PHONY: test-ctrl
test-ctrl:
	rm -rf $(TOP_BUILD)/tb_ctrl
	mkdir -p $(TOP_BUILD)
	verilator --binary --timing -Wno-fatal --top-module tb_ctrl -Itb/unit/common \
	    -Mdir $(TOP_BUILD)/tb_ctrl tb/unit/ctrl/tb_ctrl.sv tb/unit/out_link/out_link_stop_model.sv \
	    $(CTRL_BENCH_RTL) > $(TOP_BUILD)/tb_ctrl.build.log
	$(TOP_BUILD)/tb_ctrl/Vtb_ctrl

TEST_TARGETS += test-ctrl
