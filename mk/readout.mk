# Readout: ring, event builder, event FIFO

READOUT_BUILD := $(BUILD)/readout
READOUT_SOURCES := rtl/readout/readout.v rtl/readout/event_fifo.v rtl/prims/prim_dp16kd.v rtl/prims/prim_dp16kd_wide.v
READOUT_MODELS := sim/prims/DP16KD.v
READOUT_VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	--timescale 1ps/1ps -Itb/unit/common
READOUT_MODEL := model/krump/readout.py model/krump/frames.py model/krump/geometry.py
READOUT_CASE_FILES := $(wildcard tests/cases/top_nominal/*.hex tests/cases/top_saturated/*.hex)

.PHONY: lint-readout test-unit-readout test-readout-py ooc-readout test-unit-readout-sweep

# the block RAM model is linted by its own rules, not -Wall
lint-readout:
	mkdir -p $(READOUT_BUILD)
	printf '%s\n' '`verilator_config' 'lint_off -file "*sim/prims/DP16KD.v"' > $(READOUT_BUILD)/lint.vlt
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module readout \
	  $(READOUT_BUILD)/lint.vlt $(READOUT_SOURCES) $(READOUT_MODELS)
	verilator --lint-only -Wall --timing --timescale 1ps/1ps -GDESCRIPTOR_ADDRESS_BITS=4 -GQUEUE_ADDRESS_BITS=3 \
	  --top-module readout $(READOUT_BUILD)/lint.vlt $(READOUT_SOURCES) $(READOUT_MODELS)
	@echo "lint-readout: passed"

# bench and its vectors
$(READOUT_BUILD)/bench/tb_readout: tb/unit/readout/tb_readout.sv tb/unit/common/unit_bench.svh $(READOUT_SOURCES) $(READOUT_MODELS)
	rm -rf $(READOUT_BUILD)/bench
	mkdir -p $(READOUT_BUILD)/bench
	verilator $(READOUT_VERILATOR_FLAGS) --top-module tb_readout --Mdir $(READOUT_BUILD)/bench/obj_dir \
		-o tb_readout tb/unit/readout/tb_readout.sv $(READOUT_SOURCES) $(READOUT_MODELS) \
		> $(READOUT_BUILD)/bench/build.log 2>&1 || { tail -n 30 $(READOUT_BUILD)/bench/build.log; exit 1; }
	cp $(READOUT_BUILD)/bench/obj_dir/tb_readout $@

$(READOUT_BUILD)/vectors/loss/loss.txt: tb/unit/readout/readout_vectors.py $(READOUT_MODEL) $(READOUT_CASE_FILES)
	rm -rf $(READOUT_BUILD)/vectors
	$(PYTHON) tb/unit/readout/readout_vectors.py $(READOUT_BUILD)/vectors

# Poisson, back to back, overlapping windows, full FIFO, then clock stops and forced resets
test-unit-readout: $(READOUT_BUILD)/bench/tb_readout $(READOUT_BUILD)/vectors/loss/loss.txt
	$(PYTHON) tb/unit/readout/run_readout.py $< $(READOUT_BUILD)/vectors

test-readout-py:
	$(PYTHON) -m pytest -q model/tests/test_readout.py

TEST_TARGETS += lint-readout test-unit-readout test-readout-py

# Out-of-context place and route at 167 MHz on clk125 and clk_sys, every port registered in
# its own clock (event stream ports and *_sys in clk_sys)
define READOUT_WRAPPER_PY
import json, sys
ports_file, out = sys.argv[1:3]
ports = json.load(open(ports_file))["modules"]["readout"]["ports"]
clocks = ("clk125", "clk_sys")
def domain(name):
    return "clk_sys" if name.endswith("_sys") or name.startswith("event_") else "clk125"
lines = ["module ooc_wrapper ("]
declarations = ["    input wire clk125", "    input wire clk_sys"]
body, connections = [], [".clk125(clk125)", ".clk_sys(clk_sys)"]
for name, port in ports.items():
    if name in clocks:
        continue
    width = len(port["bits"])
    if port["direction"] == "input":
        declarations.append("    input wire [{}:0] {}".format(width - 1, name))
        body.append("    reg [{}:0] {}_q;".format(width - 1, name))
        body.append("    always @(posedge {}) {}_q <= {};".format(domain(name), name, name))
        connections.append(".{0}({0}_q)".format(name))
    else:
        declarations.append("    output reg [{}:0] {}".format(width - 1, name))
        body.append("    wire [{}:0] {}_w;".format(width - 1, name))
        body.append("    always @(posedge {}) {} <= {}_w;".format(domain(name), name, name))
        connections.append(".{0}({0}_w)".format(name))
lines.append(",\n".join(declarations))
lines.append(");")
lines.extend(body)
lines.append("    readout core ({});".format(", ".join(connections)))
lines.append("endmodule")
open(out, "w").write("\n".join(lines) + "\n")
endef
export READOUT_WRAPPER_PY

$(READOUT_BUILD)/ooc/readout.json: $(READOUT_SOURCES) mk/readout.mk
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_verilog $(READOUT_SOURCES); hierarchy -top readout; proc; \
	  write_json $(READOUT_BUILD)/ooc/readout.ports.json" > /dev/null
	$(PYTHON) -c "$$READOUT_WRAPPER_PY" $(READOUT_BUILD)/ooc/readout.ports.json $(READOUT_BUILD)/ooc/wrapper.v
	TMPDIR=/tmp yosys -q -l $(READOUT_BUILD)/ooc/synth.log \
	  -p "read_verilog $(READOUT_SOURCES) $(READOUT_BUILD)/ooc/wrapper.v; \
	      synth_ecp5 -top ooc_wrapper -json $@; tee -q -o $(READOUT_BUILD)/ooc/synth.stat stat" > /dev/null

$(READOUT_BUILD)/ooc/readout.pnr.log: $(READOUT_BUILD)/ooc/readout.json
	printf '%s\n' 'create_clock -period 6.0 -name clk125 [get_ports clk125]' \
	  'create_clock -period 6.0 -name clk_sys [get_ports clk_sys]' > $(READOUT_BUILD)/ooc/readout.sdc
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --seed 1 --timing-allow-fail \
	  --json $< --sdc $(READOUT_BUILD)/ooc/readout.sdc --report $(READOUT_BUILD)/ooc/readout.report.json \
	  -l $@.tmp > /dev/null 2>&1 || { tail -5 $@.tmp; exit 1; }
	mv $@.tmp $@

# place with timing allowed to fail, then fail here when a clock misses 167 MHz
ooc-readout: $(READOUT_BUILD)/ooc/readout.pnr.log
	@$(PYTHON) -c "import json, sys; \
	report = json.load(open('$(READOUT_BUILD)/ooc/readout.report.json')); \
	used = {k: v['used'] for k, v in report['utilization'].items()}; \
	print('readout: COMB {} FF {} EBR {} DPR16X4 {}'.format(used.get('TRELLIS_COMB', 0), used.get('TRELLIS_FF', 0), used.get('DP16KD', 0), used.get('TRELLIS_RAMW', 0))); \
	results = [(name, value['achieved'], value['constraint']) for name, value in sorted(report['fmax'].items())]; \
	[print('readout: {} {:.1f} MHz (target {:.0f})'.format(*result)) for result in results]; \
	missed = [name for name, achieved, target in results if achieved < target]; \
	print('{} passed, {} failed'.format(len(results) - len(missed), len(missed))); \
	sys.exit(1 if missed or len(results) != 2 else 0)"

FULL_TARGETS += ooc-readout

# clock stop and forced reset at every clk125 cycle of one event's copy (about 420 runs)
test-unit-readout-sweep: $(READOUT_BUILD)/bench/tb_readout $(READOUT_BUILD)/vectors/loss/loss.txt
	$(PYTHON) tb/unit/readout/run_readout.py --sweep $< $(READOUT_BUILD)/vectors

FULL_TARGETS += test-unit-readout-sweep
