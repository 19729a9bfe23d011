# Control plane: lint, register bridge bench with its planted protocol faults, register bench

CONTROL_BUILD := $(BUILD)/control-ci
CONTROL_CELLS ?= $(shell yosys-config --datdir 2>/dev/null || echo /usr/local/share/yosys)/ecp5/cells_bb.v
BRIDGE_RTL := rtl/ctrl/reg_bridge.v rtl/ctrl/sync_level.v
REGISTERS_TOP := rtl/ctrl/control_registers.v
REGISTERS_RTL := rtl/ctrl/reg_block.v rtl/ctrl/registers_clk125.v rtl/ctrl/registers_clk100.v \
	rtl/ctrl/status_mirror.v $(BRIDGE_RTL)

.PHONY: lint-control test-unit-bridge test-unit-bridge-planted test-unit-registers

# Verilator -Wall on control_plane in both images, with the RTL it instantiates
lint-control:
	@test -f $(CONTROL_CELLS) || { echo "lint-control: $(CONTROL_CELLS) missing"; exit 1; }
	mkdir -p $(CONTROL_BUILD)
	$(PYTHON) flow/sources.py | sed "s|^|$(CURDIR)/|" > $(CONTROL_BUILD)/lint_sources.txt
	verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module control_plane -Irtl/gen flow/lint.vlt \
	    $(CONTROL_CELLS) sim/prims/DP16KD.v $$(cat $(CONTROL_BUILD)/lint_sources.txt)
	verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module control_plane -GUPGRADE=1 -Irtl/gen flow/lint.vlt \
	    $(CONTROL_CELLS) sim/prims/DP16KD.v $$(cat $(CONTROL_BUILD)/lint_sources.txt)
	@echo "lint-control: control_plane clean in both images"

# register bridge: cases B-1 to B-4 and DR-8 of the specification's test plan (8.4)
$(CONTROL_BUILD)/tb_bridge/Vtb_bridge: tb/unit/bridge/tb_bridge.sv $(BRIDGE_RTL) tb/unit/common/unit_bench.svh
	rm -rf $(CONTROL_BUILD)/tb_bridge
	mkdir -p $(CONTROL_BUILD)/tb_bridge
	verilator --binary --timing -j 4 -Wno-fatal --top-module tb_bridge -Itb/unit/common \
	    -Mdir $(CONTROL_BUILD)/tb_bridge tb/unit/bridge/tb_bridge.sv $(BRIDGE_RTL) \
	    > $(CONTROL_BUILD)/tb_bridge.build.log 2>&1 || { tail -n 30 $(CONTROL_BUILD)/tb_bridge.build.log; exit 1; }

# each case must fail on a copy of the bridge without the rule it covers
test-unit-bridge-planted:
	$(PYTHON) tb/unit/bridge/run_planted.py --build $(CONTROL_BUILD)/planted

test-unit-bridge: $(CONTROL_BUILD)/tb_bridge/Vtb_bridge
	$(CONTROL_BUILD)/tb_bridge/Vtb_bridge
	$(MAKE) --no-print-directory test-unit-bridge-planted

TEST_TARGETS += lint-control test-unit-bridge

# register map, slot registers through the bridges, mirrors, table windows and domain resets
$(CONTROL_BUILD)/tb_registers_%/Vtb_registers: tb/unit/bridge/tb_registers.sv $(REGISTERS_RTL) \
		$(REGISTERS_TOP) rtl/gen/reg_defaults.vh tb/unit/common/unit_bench.svh
	rm -rf $(CONTROL_BUILD)/tb_registers_$*
	mkdir -p $(CONTROL_BUILD)/tb_registers_$*
	verilator --binary --timing -j 4 -Wno-fatal --top-module tb_registers -GUPGRADE=$* \
	    -Itb/unit/common -Irtl/gen -Mdir $(CONTROL_BUILD)/tb_registers_$* tb/unit/bridge/tb_registers.sv \
	    $(REGISTERS_TOP) $(REGISTERS_RTL) \
	    > $(CONTROL_BUILD)/tb_registers_$*.build.log 2>&1 \
	    || { tail -n 30 $(CONTROL_BUILD)/tb_registers_$*.build.log; exit 1; }

test-unit-registers: $(CONTROL_BUILD)/tb_registers_0/Vtb_registers $(CONTROL_BUILD)/tb_registers_1/Vtb_registers
	@echo "shipping image"
	$(CONTROL_BUILD)/tb_registers_0/Vtb_registers
	@echo "upgrade image"
	$(CONTROL_BUILD)/tb_registers_1/Vtb_registers

TEST_TARGETS += test-unit-registers
