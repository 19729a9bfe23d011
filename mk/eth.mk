# Ethernet unit: lint, unit bench, synthesis per module and out-of-context timing

ETH_BUILD := $(BUILD)/eth
ETH_RTL := rtl/eth/ethernet.v rtl/eth/eth_core.v rtl/eth/eth_pins.v rtl/eth/eth_rx_mac.v rtl/eth/eth_rx_fifo.v \
	rtl/eth/eth_rx_monitor.v rtl/eth/eth_count_crossing.v rtl/eth/eth_rx_parser.v \
	rtl/eth/eth_request_queue.v rtl/eth/eth_source_table.v rtl/eth/eth_register_engine.v rtl/eth/eth_tx.v \
	rtl/eth/eth_counters.v
ETH_PRIMS := rtl/prims/prim_iddrx1f.v rtl/prims/prim_oddrx1f.v rtl/prims/prim_delayf.v rtl/prims/prim_dp16kd_wide.v
ETH_MODELS := sim/prims/IDDRX1F.v sim/prims/ODDRX1F.v sim/prims/DELAYF.v sim/prims/DP16KD.v
ETH_CELLS ?= $(shell yosys-config --datdir 2>/dev/null || echo /usr/local/share/yosys)/ecp5/cells_bb.v

.PHONY: lint-eth test-unit-eth test-unit-eth-request synth-eth ooc-eth

# Verilator -Wall on the unit with the vendor cell declarations
lint-eth:
	@test -f $(ETH_CELLS) || { echo "lint-eth: $(ETH_CELLS) missing"; echo "0 passed, 1 failed"; exit 1; }
	mkdir -p $(ETH_BUILD)
	printf '%s\n' '`verilator_config' 'lint_off -file "*/ecp5/cells_bb.v"' 'lint_off -file "*sim/prims/DP16KD.v"' \
	    > $(ETH_BUILD)/lint.vlt
	@echo "lint-eth: verilator -Wall on ethernet"
	@if verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module ethernet $(ETH_BUILD)/lint.vlt $(ETH_CELLS) \
	    $(ETH_RTL) $(ETH_PRIMS) sim/prims/DP16KD.v; then echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; exit 1; fi

# Unit bench: RGMII PHY model, stub register slave and event source against the script
$(ETH_BUILD)/tb_eth/tb_eth: tb/unit/eth/tb_eth.sv $(ETH_RTL) $(ETH_PRIMS) $(ETH_MODELS) \
		tb/unit/common/unit_bench.svh
	rm -rf $(ETH_BUILD)/tb_eth
	mkdir -p $(ETH_BUILD)/tb_eth
	verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	    -Itb/unit/common --top-module tb_eth --Mdir $(ETH_BUILD)/tb_eth/obj_dir -o tb_eth \
	    tb/unit/eth/tb_eth.sv $(ETH_RTL) $(ETH_PRIMS) $(ETH_MODELS) \
	    > $(ETH_BUILD)/tb_eth/build.log 2>&1 || { tail -n 30 $(ETH_BUILD)/tb_eth/build.log; exit 1; }
	cp $(ETH_BUILD)/tb_eth/obj_dir/tb_eth $@

$(ETH_BUILD)/script.txt: tb/unit/eth/eth_vectors.py
	mkdir -p $(ETH_BUILD)
	$(PYTHON) tb/unit/eth/eth_vectors.py $@

test-unit-eth: $(ETH_BUILD)/tb_eth/tb_eth $(ETH_BUILD)/script.txt
	$(ETH_BUILD)/tb_eth/tb_eth +script=$(ETH_BUILD)/script.txt

TEST_TARGETS += lint-eth test-unit-eth

# Request path bench: queue, sequence rule and event destination against the script's reference;
# then every planted fault of the reference must make the bench fail
$(ETH_BUILD)/tb_eth_request/tb_eth_request: tb/unit/eth/tb_eth_request.sv $(ETH_RTL) $(ETH_PRIMS) \
		$(ETH_MODELS) tb/unit/common/unit_bench.svh
	rm -rf $(ETH_BUILD)/tb_eth_request
	mkdir -p $(ETH_BUILD)/tb_eth_request
	verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	    -Itb/unit/common --top-module tb_eth_request --Mdir $(ETH_BUILD)/tb_eth_request/obj_dir \
	    -o tb_eth_request tb/unit/eth/tb_eth_request.sv $(ETH_RTL) $(ETH_PRIMS) $(ETH_MODELS) \
	    > $(ETH_BUILD)/tb_eth_request/build.log 2>&1 || { tail -n 30 $(ETH_BUILD)/tb_eth_request/build.log; exit 1; }
	cp $(ETH_BUILD)/tb_eth_request/obj_dir/tb_eth_request $@

$(ETH_BUILD)/request_script.txt: tb/unit/eth/request_vectors.py tb/unit/eth/eth_vectors.py
	mkdir -p $(ETH_BUILD)
	$(PYTHON) tb/unit/eth/request_vectors.py $@

test-unit-eth-request: $(ETH_BUILD)/tb_eth_request/tb_eth_request $(ETH_BUILD)/request_script.txt
	$(ETH_BUILD)/tb_eth_request/tb_eth_request +script=$(ETH_BUILD)/request_script.txt
	$(PYTHON) tb/unit/eth/run_request_planted.py --bench $(ETH_BUILD)/tb_eth_request/tb_eth_request \
	    --build $(ETH_BUILD)/request_planted

TEST_TARGETS += test-unit-eth-request

# Synthesis per module (hierarchy kept) and of the whole unit
synth-eth: $(ETH_RTL) $(ETH_PRIMS)
	mkdir -p $(ETH_BUILD)/synth
	TMPDIR=/tmp yosys -q -l $(ETH_BUILD)/synth/hierarchy.log \
	  -p "read_verilog $(ETH_RTL) $(ETH_PRIMS); synth_ecp5 -nowidelut -noflatten -top ethernet; \
	      tee -q -o $(ETH_BUILD)/synth/hierarchy.stat stat"
	TMPDIR=/tmp yosys -q -l $(ETH_BUILD)/synth/flat.log \
	  -p "read_verilog $(ETH_RTL) $(ETH_PRIMS); synth_ecp5 -nowidelut -top ethernet; \
	      tee -q -o $(ETH_BUILD)/synth/flat.stat stat"
	$(PYTHON) -c "$$ETH_SYNTH_SUMMARY_PY" $(ETH_BUILD)/synth/hierarchy.stat $(ETH_BUILD)/synth/flat.stat \
	  > $(ETH_BUILD)/synth/summary.txt; status=$$?; cat $(ETH_BUILD)/synth/summary.txt; exit $$status

define ETH_SYNTH_SUMMARY_PY
import re, sys
cells = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD")
def modules(path):
    result, name = {}, None
    for line in open(path):
        header = re.match(r"=== (\S+) ===", line)
        if header:
            name = header.group(1).split("\\")[1] if "\\" in header.group(1) else header.group(1)
            result[name] = {}
            continue
        count = re.match(r"\s+(\d+)\s+(\S+)$$", line)
        if name and count and count.group(2) in cells:
            result[name][count.group(2)] = int(count.group(1))
    return result
hierarchy, flat = modules(sys.argv[1]), modules(sys.argv[2])
if not hierarchy or "ethernet" not in flat:
    sys.exit("synth-eth: no statistics")
print("{:22}".format("module") + "".join("{:>16}".format(cell) for cell in cells))
for name, counts in sorted(hierarchy.items()):
    print("{:22}".format(name) + "".join("{:>16}".format(counts.get(cell, 0)) for cell in cells))
print("{:22}".format("ethernet (flat)") + "".join("{:>16}".format(flat["ethernet"].get(cell, 0)) for cell in cells))
blocks = flat["ethernet"].get("DP16KD", 0) + flat["ethernet"].get("PDPW16KD", 0)
ok = blocks == 5
print("block RAMs {}, expected 5: {}".format(blocks, "ok" if ok else "MISMATCH"))
print("{} passed, {} failed".format(int(ok), int(not ok)))
sys.exit(0 if ok else 1)
endef
export ETH_SYNTH_SUMMARY_PY

# Out-of-context place and route of eth_core at 167 MHz, every port registered in its own
# clock domain (the pin-side byte streams in clk_rx and clk_sys); the DDR and delay cells of
# eth_pins need real pads and are covered by the RGMII timing budget instead
define ETH_WRAPPER_PY
import json, sys
ports = json.load(open(sys.argv[1]))["modules"]["eth_core"]["ports"]
receive = ("rx_valid", "rx_error", "rx_byte", "reset_clk_rx")
lines = ["module ooc_wrapper ("]
names = [name for name in ports if name not in ("clk_sys", "clk_rx")]
lines.append(",\n".join(["    input wire clk_sys", "    input wire clk_rx"] +
    ["    {} [{}:0] {}".format("input wire" if ports[name]["direction"] == "input" else "output reg",
     len(ports[name]["bits"]) - 1, name) for name in names]))
lines.append(");")
connections = [".clk_sys(clk_sys)", ".clk_rx(clk_rx)"]
for name in names:
    width = len(ports[name]["bits"])
    clock = "clk_rx" if name in receive else "clk_sys"
    if ports[name]["direction"] == "input":
        lines.append("    reg [{}:0] {}_q;".format(width - 1, name))
        lines.append("    always @(posedge {}) {}_q <= {};".format(clock, name, name))
        connections.append(".{0}({0}_q)".format(name))
    else:
        lines.append("    wire [{}:0] {}_w;".format(width - 1, name))
        lines.append("    always @(posedge {}) {} <= {}_w;".format(clock, name, name))
        connections.append(".{0}({0}_w)".format(name))
lines.append("    eth_core core ({});".format(", ".join(connections)))
lines.append("endmodule")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
endef
export ETH_WRAPPER_PY

ETH_CORE_RTL := $(filter-out rtl/eth/ethernet.v rtl/eth/eth_pins.v,$(ETH_RTL)) rtl/prims/prim_dp16kd_wide.v

ETH_OOC_SEED ?= 1

ooc-eth: $(ETH_RTL)
	mkdir -p $(ETH_BUILD)/ooc
	TMPDIR=/tmp yosys -q -p "read_verilog -lib +/ecp5/cells_bb.v; read_verilog $(ETH_CORE_RTL); hierarchy -top eth_core; proc; \
	  write_json $(ETH_BUILD)/ooc/ports.json" > /dev/null
	$(PYTHON) -c "$$ETH_WRAPPER_PY" $(ETH_BUILD)/ooc/ports.json $(ETH_BUILD)/ooc/wrapper.v
	TMPDIR=/tmp yosys -q -l $(ETH_BUILD)/ooc/synth.log \
	  -p "read_verilog $(ETH_CORE_RTL) $(ETH_BUILD)/ooc/wrapper.v; \
	      synth_ecp5 -nowidelut -top ooc_wrapper -json $(ETH_BUILD)/ooc/eth_core.json"
	printf '%s\n' 'create_clock -period 6.0 -name clk_sys [get_ports clk_sys]' \
	  'create_clock -period 6.0 -name clk_rx [get_ports clk_rx]' > $(ETH_BUILD)/ooc/eth_core.sdc
	rm -f $(ETH_BUILD)/ooc/report.json
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --seed $(ETH_OOC_SEED) \
	  --json $(ETH_BUILD)/ooc/eth_core.json --sdc $(ETH_BUILD)/ooc/eth_core.sdc \
	  --report $(ETH_BUILD)/ooc/report.json -l $(ETH_BUILD)/ooc/nextpnr.log > /dev/null 2>&1; \
	  placed=$$?; \
	  $(PYTHON) -c "$$ETH_OOC_SUMMARY_PY" $(ETH_BUILD)/ooc/report.json $$placed > $(ETH_BUILD)/ooc/summary.txt; \
	  status=$$?; cat $(ETH_BUILD)/ooc/summary.txt; exit $$status

define ETH_OOC_SUMMARY_PY
import json, os, sys
path, placed = sys.argv[1], int(sys.argv[2])
if not os.path.exists(path):
    print("eth_core: nextpnr wrote no report (exit {})".format(placed))
    print("0 passed, 1 failed")
    sys.exit(1)
report = json.load(open(path))
used = {name: value["used"] for name, value in report["utilization"].items()}
print("eth_core: {} TRELLIS_COMB, {} TRELLIS_FF, {} DP16KD, {} TRELLIS_RAMW".format(
    used.get("TRELLIS_COMB", 0), used.get("TRELLIS_FF", 0), used.get("DP16KD", 0), used.get("TRELLIS_RAMW", 0)))
failed = 0
for name, value in sorted(report["fmax"].items()):
    met = value["achieved"] >= value["constraint"]
    failed += not met
    print("{} {:.1f} MHz (target {:.0f}) {}".format(name, value["achieved"], value["constraint"], "met" if met else "MISSED"))
if placed != 0 and not failed:
    print("nextpnr exit {}".format(placed))
    failed = 1
print("{} passed, {} failed".format(max(len(report["fmax"]) - failed, 0), failed))
sys.exit(1 if failed or not report["fmax"] else 0)
endef
export ETH_OOC_SUMMARY_PY

FULL_TARGETS += synth-eth ooc-eth
