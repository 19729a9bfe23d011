# Release checks of the pin bench: line coverage, netlist smoke tests and a four-state run

# cores each of these targets takes
VERIF_JOBS ?= 3
VERIF_VERILATOR = $(subst -j $(TOPBENCH_JOBS),-j $(VERIF_JOBS),$(TOPBENCH_VERILATOR))
YOSYS_ECP5 = $(shell yosys-config --datdir)/ecp5

.PHONY: coverage coverage-top coverage-top_upgrade netlist-cells netlist-smoke-ship netlist-smoke-upgrade \
	fourstate

# Line coverage. Both builds compile one copy of rtl/ taken when the target starts, so the
# reported line numbers and texts are those that ran even if rtl/ changes meanwhile. The DR-12
# build differs only in a delay inside the same lines, so its runs are left out.
COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_SOURCE := $(COVERAGE_BUILD)/source
COVERAGE_MINIMUM ?= 90
COVERAGE_RTL = $(addprefix $(COVERAGE_SOURCE)/,$(TOPBENCH_RTL))

# $(1) build name, $(2) extra Verilator options
define coverage_build
coverage-$(1):
	@test -d $$(COVERAGE_SOURCE)/rtl || { echo "coverage-$(1): no copy of rtl/, run make coverage"; exit 1; }
	mkdir -p $$(COVERAGE_BUILD)/$(1)
	scripts/stamp.sh $$(COVERAGE_BUILD)/$(1)/stamp $$(TOPBENCH_SOURCES) $$(TOPBENCH_MODELS) $$(COVERAGE_SOURCE)/rtl -- \
	    $$(VERIF_VERILATOR) --coverage-line -DTOPBENCH_COVERAGE -DKRUMP_SIM -DHANDOFF_DELAY_PS=0 $(2) \
	    $$(COVERAGE_RTL) $$(TOPBENCH_SOURCES) --Mdir $$(COVERAGE_BUILD)/$(1) -o Vtb_top
endef
$(eval $(call coverage_build,top,))
$(eval $(call coverage_build,top_upgrade,-GUPGRADE=1))

# the ci suite on the shipping and upgrade builds, the upgrade runs of the full suite, then the
# merged report
coverage:
	@$(PYTHON) flow/sources.py > /dev/null || { echo "coverage: krump_top incomplete"; exit 1; }
	rm -rf $(COVERAGE_SOURCE) $(COVERAGE_BUILD)/data
	mkdir -p $(COVERAGE_SOURCE)
	cp -r rtl $(COVERAGE_SOURCE)/
	$(MAKE) --no-print-directory coverage-top
	$(MAKE) --no-print-directory coverage-top_upgrade
	@failed=0; \
	$(PYTHON) tb/top/run_topbench.py ci --build $(COVERAGE_BUILD) --binaries top,top_upgrade \
	    --coverage $(COVERAGE_BUILD)/data --jobs $(VERIF_JOBS) || failed=$$((failed + 1)); \
	$(PYTHON) tb/top/run_topbench.py full --build $(COVERAGE_BUILD) --binaries top_upgrade \
	    --coverage $(COVERAGE_BUILD)/data --jobs $(VERIF_JOBS) || failed=$$((failed + 1)); \
	$(PYTHON) tb/top/coverage.py $(COVERAGE_BUILD)/data --out $(COVERAGE_BUILD)/report \
	    --source $(COVERAGE_SOURCE) --minimum $(COVERAGE_MINIMUM) || failed=$$((failed + 1)); \
	echo "$$((3 - failed)) passed, $$failed failed"; test $$failed -eq 0

RELEASE_TARGETS += coverage

# Netlist smoke tests. Each image is synthesised flat by flow/synth.sh into its own folder (give
# NETLIST_JSON_SHIP or NETLIST_JSON_UPGRADE to take an existing netlist instead) and simulated with
# the yosys cell models, the netlist models of DP16KD and MULT18X18D in tb/netlist and the clock
# and I/O models of sim/prims.
NETLIST_BUILD := $(BUILD)/netlist
NETLIST_JSON_SHIP ?= $(NETLIST_BUILD)/synth-ship/krump_top.json
NETLIST_JSON_UPGRADE ?= $(NETLIST_BUILD)/synth-upgrade/krump_top.json
NETLIST_MODELS := tb/netlist/DP16KD.v tb/netlist/MULT18X18D.v
NETLIST_CELLS := $(YOSYS_ECP5)/common_sim.vh $(YOSYS_ECP5)/ccu2c_sim.vh
NETLIST_VERILATOR = $(VERIF_VERILATOR) -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -DNO_INCLUDES -DTOPBENCH_NETLIST

# the cell models against the RTL they were mapped from
netlist-cells:
	mkdir -p $(NETLIST_BUILD)/cells
	scripts/stamp.sh $(NETLIST_BUILD)/cells/synth.stamp tb/netlist/cell_check.v -- \
	    yosys -q -l $(NETLIST_BUILD)/cells/synth.log -p "read_verilog tb/netlist/cell_check.v; \
	    synth_ecp5 -nowidelut -top cell_check; rename cell_check cell_check_netlist; \
	    write_verilog -noattr $(NETLIST_BUILD)/cells/cell_check_netlist.v"
	scripts/stamp.sh $(NETLIST_BUILD)/cells/build.stamp $(NETLIST_MODELS) tb/netlist/cell_check.v \
	    tb/netlist/tb_cell_check.sv $(NETLIST_BUILD)/cells/cell_check_netlist.v -- \
	    verilator --binary --timing -j $(VERIF_JOBS) --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -DNO_INCLUDES --top-module tb_cell_check $(NETLIST_CELLS) \
	    $(NETLIST_MODELS) tb/netlist/cell_check.v $(NETLIST_BUILD)/cells/cell_check_netlist.v \
	    tb/netlist/tb_cell_check.sv --Mdir $(NETLIST_BUILD)/cells/obj -o tb_cell_check
	$(NETLIST_BUILD)/cells/obj/tb_cell_check

# $(1) image tag, $(2) UPGRADE, $(3) netlist JSON
define netlist_smoke
netlist-smoke-$(1): netlist-cells
	$$(if $$(filter $$(NETLIST_BUILD)/synth-$(1)/krump_top.json,$(3)),scripts/stamp.sh \
	    $$(NETLIST_BUILD)/synth-$(1)/synth.stamp rtl flow/synth.sh flow/sources.py -- \
	    env SYNTH_JOBS=2 flow/synth.sh $(2) $$(NETLIST_BUILD)/synth-$(1))
	mkdir -p $$(NETLIST_BUILD)/netlist_$(1)
	scripts/stamp.sh $$(NETLIST_BUILD)/netlist_$(1)/verilog.stamp $(3) -- \
	    yosys -q -p "read_json $(3); write_verilog -noattr $$(NETLIST_BUILD)/netlist_$(1)/krump_top.v"
	scripts/stamp.sh $$(NETLIST_BUILD)/netlist_$(1)/stamp $$(NETLIST_BUILD)/netlist_$(1)/krump_top.v \
	    $$(NETLIST_MODELS) tb/netlist/netlist_nets.vh $$(TOPBENCH_SOURCES) $$(TOPBENCH_MODELS) -- \
	    $$(NETLIST_VERILATOR) $$(NETLIST_CELLS) $$(NETLIST_MODELS) $$(NETLIST_BUILD)/netlist_$(1)/krump_top.v \
	    tb/netlist/netlist_nets.vh $$(TOPBENCH_SOURCES) --Mdir $$(NETLIST_BUILD)/netlist_$(1) -o Vtb_top
	$$(PYTHON) tb/top/run_topbench.py netlist --build $$(NETLIST_BUILD) --binaries netlist_$(1) --jobs 1
endef
$(eval $(call netlist_smoke,ship,0,$(NETLIST_JSON_SHIP)))
$(eval $(call netlist_smoke,upgrade,1,$(NETLIST_JSON_UPGRADE)))

RELEASE_TARGETS += netlist-smoke-ship netlist-smoke-upgrade

# Four-state run of the RTL in Icarus from power-up through training into 300 slots of the run.
# Every register without an initial value starts at X. The bench sets the pin bench's short
# sequencer time-outs through krump_top's parameters.
FOURSTATE_BUILD := $(BUILD)/fourstate

fourstate:
	mkdir -p $(FOURSTATE_BUILD)
	printf '+timescale+1ps/1ps\n' > $(FOURSTATE_BUILD)/command.txt
	iverilog -g2012 -c $(FOURSTATE_BUILD)/command.txt -DKRUMP_SIM -Irtl/gen -y sim/prims -Y .v -s tb_fourstate \
	    -o $(FOURSTATE_BUILD)/tb_fourstate.vvp $(TOPBENCH_RTL) tb/fourstate/tb_fourstate.sv
	@{ stdbuf -oL vvp -n $(FOURSTATE_BUILD)/tb_fourstate.vvp +case=tests/cases/top_nominal; \
	    echo $$? > $(FOURSTATE_BUILD)/rc; } | tee $(FOURSTATE_BUILD)/fourstate.log; \
	exit $$(cat $(FOURSTATE_BUILD)/rc)

RELEASE_TARGETS += fourstate
