# Engine units: input builder, clk125/clk100 hand-offs, fitter and classifier engines, decision
#
# lint-engine   Verilator -Wall on every engine unit and parameter value (CI)
# synth-engine  Yosys synth_ecp5 per unit; fails when a unit's MULT18X18D or EBR count
#               differs from the expected one (CI)
# ooc-engine    nextpnr-ecp5 out of context per unit, with every port registered in its
#               own clock domain, at 167 MHz (clk125, clk_sys) and 133 MHz (clk100);
#               run with make -j (full runs)

ENGINE_BUILD := $(BUILD)/engine

ENGINE_MEMORIES := rtl/fit/weight_memory.v rtl/fit/activation_table.v rtl/ctrl/area_register.v
ENGINE_SOURCES_fitter_engine := rtl/fit/fitter_engine.v $(ENGINE_MEMORIES)
ENGINE_SOURCES_fitter_engine_13 := rtl/fit/fitter_engine.v $(ENGINE_MEMORIES)
ENGINE_SOURCES_classifier_engine := rtl/fit/classifier_engine.v $(ENGINE_MEMORIES)
ENGINE_SOURCES_input_builder := rtl/build/input_builder.v rtl/find/lookup_entry.v
ENGINE_SOURCES_input_builder_q3 := rtl/build/input_builder.v rtl/find/lookup_entry.v
ENGINE_SOURCES_input_builder_upgrade := rtl/build/input_builder.v rtl/find/lookup_entry.v
ENGINE_SOURCES_decision := rtl/decide/decision.v
ENGINE_SOURCES_decision_upgrade := rtl/decide/decision.v
ENGINE_SOURCES_handoff_125_100 := rtl/cdc/handoff_125_100.v
ENGINE_SOURCES_handoff_125_100_occupancy := rtl/cdc/handoff_125_100.v
ENGINE_SOURCES_handoff_100_125 := rtl/cdc/handoff_100_125.v

ENGINE_TOP_fitter_engine_13 := fitter_engine
ENGINE_TOP_input_builder_q3 := input_builder
ENGINE_TOP_input_builder_upgrade := input_builder
ENGINE_TOP_decision_upgrade := decision
ENGINE_TOP_handoff_125_100_occupancy := handoff_125_100
# the upgrade fitter reads its layout-1 tables
ENGINE_PARAMETERS_fitter_engine_13 := chparam -set INPUTS 13 \
    -set W0_FILE \"rtl/gen/upgrade/fit_w0.mem\" -set W1_FILE \"rtl/gen/upgrade/fit_w1.mem\" \
    -set W2_FILE \"rtl/gen/upgrade/fit_w2.mem\" -set W3_FILE \"rtl/gen/upgrade/fit_w3.mem\" \
    -set W4_FILE \"rtl/gen/upgrade/fit_w4.mem\" -set ACT1_FILE \"rtl/gen/upgrade/fit_act1.mem\" \
    -set ACT2_FILE \"rtl/gen/upgrade/fit_act2.mem\" fitter_engine;
ENGINE_PARAMETERS_input_builder_q3 := chparam -set QUADRANT 3 input_builder;
ENGINE_PARAMETERS_input_builder_upgrade := chparam -set UPGRADE 1 input_builder;
ENGINE_PARAMETERS_decision_upgrade := chparam -set UPGRADE 1 decision;
ENGINE_PARAMETERS_handoff_125_100_occupancy := chparam -set OCCUPANCY 1 handoff_125_100;

ENGINE_TABLES := $(wildcard rtl/gen/fit_*.mem rtl/gen/cls_*.mem rtl/gen/upgrade/*.mem) rtl/gen/builder_tables.vh

# unit:MULT18X18D:EBR expected from synthesis
ENGINE_EXPECT := fitter_engine:18:8 fitter_engine_13:18:8 classifier_engine:9:5 input_builder:0:0 \
                 input_builder_q3:0:0 input_builder_upgrade:0:0 decision:0:0 decision_upgrade:0:0 \
                 handoff_125_100:0:0 handoff_125_100_occupancy:0:0 handoff_100_125:0:0
ENGINE_UNITS := $(foreach entry,$(ENGINE_EXPECT),$(firstword $(subst :, ,$(entry))))

engine_top = $(or $(ENGINE_TOP_$(1)),$(1))

ENGINE_LINT := verilator --lint-only -Wall -Irtl/gen

.PHONY: lint-engine synth-engine ooc-engine

lint-engine:
	for inputs in 12 13; do \
	  $(ENGINE_LINT) -GINPUTS=$$inputs --top-module fitter_engine $(ENGINE_SOURCES_fitter_engine) || exit 1; \
	done
	$(ENGINE_LINT) --top-module classifier_engine $(ENGINE_SOURCES_classifier_engine)
	for image in 0 1; do \
	  for quadrant in 0 1 2 3; do \
	    $(ENGINE_LINT) -GQUADRANT=$$quadrant -GUPGRADE=$$image --top-module input_builder \
	      rtl/build/input_builder.v rtl/find/lookup_entry.v || exit 1; \
	  done; \
	done
	for image in 0 1; do \
	  $(ENGINE_LINT) -GUPGRADE=$$image --top-module decision rtl/decide/decision.v || exit 1; \
	done
	for occupancy in 0 1; do \
	  $(ENGINE_LINT) -GOCCUPANCY=$$occupancy --top-module handoff_125_100 rtl/cdc/handoff_125_100.v || exit 1; \
	  $(ENGINE_LINT) -GOCCUPANCY=$$occupancy --timing -DKRUMP_SIM --top-module handoff_125_100 \
	    rtl/cdc/handoff_125_100.v || exit 1; \
	done
	$(ENGINE_LINT) --top-module handoff_100_125 rtl/cdc/handoff_100_125.v
	$(ENGINE_LINT) --timing -DKRUMP_SIM --top-module handoff_100_125 rtl/cdc/handoff_100_125.v
	@echo "lint-engine: passed"

# Synthesis per unit
.SECONDEXPANSION:
$(ENGINE_BUILD)/synth/%.stat: $$(ENGINE_SOURCES_$$*) $(ENGINE_TABLES) mk/engine.mk
	@mkdir -p $(@D)
	@echo "synth-engine: $*"
	TMPDIR=/tmp yosys -q -l $(ENGINE_BUILD)/synth/$*.log \
	  -p "read_verilog -Irtl/gen $(ENGINE_SOURCES_$*); $(ENGINE_PARAMETERS_$*) \
	      synth_ecp5 -top $(call engine_top,$*) -json $(ENGINE_BUILD)/synth/$*.json; \
	      tee -q -o $@.tmp stat" > /dev/null
	mv $@.tmp $@

synth-engine: $(foreach unit,$(ENGINE_UNITS),$(ENGINE_BUILD)/synth/$(unit).stat)
	@status=0; \
	printf '%-26s %6s %6s %6s %5s %4s\n' unit LUT4 CCU2C FF MULT EBR > $(ENGINE_BUILD)/synth/summary.txt; \
	for entry in $(ENGINE_EXPECT); do \
	  unit=$${entry%%:*}; rest=$${entry#*:}; want_mult=$${rest%%:*}; want_ebr=$${rest#*:}; \
	  stat=$(ENGINE_BUILD)/synth/$$unit.stat; \
	  count() { awk -v cell=$$1 '$$2 == cell { n = $$1 } END { print n + 0 }' $$stat; }; \
	  if [ ! -s $$stat ]; then echo "synth-engine: $$unit: no synthesis report"; status=1; continue; fi; \
	  mult=$$(count MULT18X18D); ebr=$$(( $$(count DP16KD) + $$(count PDPW16KD) )); \
	  printf '%-26s %6s %6s %6s %5s %4s\n' $$unit $$(count LUT4) $$(count CCU2C) $$(count TRELLIS_FF) $$mult $$ebr \
	    >> $(ENGINE_BUILD)/synth/summary.txt; \
	  if [ "$$mult" != "$$want_mult" ] || [ "$$ebr" != "$$want_ebr" ]; then \
	    echo "synth-engine: $$unit: $$mult MULT18X18D and $$ebr EBR, expected $$want_mult and $$want_ebr"; status=1; \
	  fi; \
	done; \
	cat $(ENGINE_BUILD)/synth/summary.txt; \
	[ $$status -eq 0 ] && echo "synth-engine: passed" || { echo "synth-engine: FAILED"; exit 1; }

# Out-of-context place and route. The wrapper registers every port in the clock domain its
# name carries (suffix _sys, _clk100, _clk125, else the unit's clock), so that port paths
# such as the builder's first lookup id and the engines' weight addresses are timed.
define ENGINE_WRAPPER_PY
import json, sys
unit, ports_file, out = sys.argv[1:4]
ports = json.load(open(ports_file))["modules"][unit]["ports"]
clocks = [name for name in ("clk125", "clk100", "clk_sys") if name in ports]
main = [name for name in clocks if name != "clk_sys"][0]
def domain(name):
    for suffix, clock in (("_sys", "clk_sys"), ("_clk100", "clk100"), ("_clk125", "clk125")):
        if name.endswith(suffix):
            return clock
    return main
lines = ["module ooc_wrapper ("]
lines.append(",\n".join(["    input wire " + name for name in clocks] +
    ["    {} {}[{}:0] {}".format("input wire" if port["direction"] == "input" else "output reg",
     "", len(port["bits"]) - 1, name) for name, port in ports.items() if name not in clocks]))
lines.append(");")
connections = ["." + name + "(" + name + ")" for name in clocks]
for name, port in ports.items():
    if name in clocks:
        continue
    width = len(port["bits"])
    lines.append("    reg [{}:0] {}_q;".format(width - 1, name) if port["direction"] == "input"
                 else "    wire [{}:0] {}_w;".format(width - 1, name))
    if port["direction"] == "input":
        lines.append("    always @(posedge {}) {}_q <= {};".format(domain(name), name, name))
        connections.append(".{0}({0}_q)".format(name))
    else:
        lines.append("    always @(posedge {}) {} <= {}_w;".format(domain(name), name, name))
        connections.append(".{0}({0}_w)".format(name))
lines.append("    {} core ({});".format(unit, ", ".join(connections)))
lines.append("endmodule")
open(out, "w").write("\n".join(lines) + "\n")
endef
export ENGINE_WRAPPER_PY

.PRECIOUS: $(ENGINE_BUILD)/ooc/%.json

$(ENGINE_BUILD)/ooc/%.json: $$(ENGINE_SOURCES_$$*) $(ENGINE_TABLES) mk/engine.mk
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_verilog -Irtl/gen $(ENGINE_SOURCES_$*); $(ENGINE_PARAMETERS_$*) \
	  hierarchy -top $(call engine_top,$*); proc; write_json $(ENGINE_BUILD)/ooc/$*.ports.json" > /dev/null
	$(PYTHON) -c "$$ENGINE_WRAPPER_PY" $(call engine_top,$*) $(ENGINE_BUILD)/ooc/$*.ports.json $(ENGINE_BUILD)/ooc/$*.wrapper.v
	TMPDIR=/tmp yosys -q -l $(ENGINE_BUILD)/ooc/$*.synth.log \
	  -p "read_verilog -Irtl/gen $(ENGINE_SOURCES_$*) $(ENGINE_BUILD)/ooc/$*.wrapper.v; $(ENGINE_PARAMETERS_$*) \
	      synth_ecp5 -top ooc_wrapper -json $@" > /dev/null

$(ENGINE_BUILD)/ooc/%.pnr.log: $(ENGINE_BUILD)/ooc/%.json
	printf '%s\n' 'create_clock -period 6.0 -name clk125 [get_ports clk125]' \
	  'create_clock -period 7.5 -name clk100 [get_ports clk100]' \
	  'create_clock -period 6.0 -name clk_sys [get_ports clk_sys]' > $(ENGINE_BUILD)/ooc/$*.sdc
	for clock in clk125 clk100 clk_sys; do \
	  grep -q "\"$$clock\"" $(ENGINE_BUILD)/ooc/$*.ports.json || sed -i "/name $$clock /d" $(ENGINE_BUILD)/ooc/$*.sdc; \
	done
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --seed 1 \
	  --json $< --sdc $(ENGINE_BUILD)/ooc/$*.sdc --report $(ENGINE_BUILD)/ooc/$*.report.json \
	  -l $@.tmp > /dev/null 2>&1 || { tail -5 $@.tmp; exit 1; }
	mv $@.tmp $@

ooc-engine: $(foreach unit,$(ENGINE_UNITS),$(ENGINE_BUILD)/ooc/$(unit).pnr.log)
	@$(PYTHON) -c "$$ENGINE_OOC_SUMMARY_PY" $(ENGINE_BUILD)/ooc $(ENGINE_UNITS) | tee $(ENGINE_BUILD)/ooc/summary.txt

define ENGINE_OOC_SUMMARY_PY
import json, sys
directory, units = sys.argv[1], sys.argv[2:]
print("{:26} {:>6} {:>6} {:>4} {:>4}  fmax MHz (target)".format("unit", "COMB", "FF", "EBR", "MULT"))
for unit in units:
    report = json.load(open("{}/{}.report.json".format(directory, unit)))
    used = {name: value["used"] for name, value in report["utilization"].items()}
    clocks = "  ".join("{} {:.1f} ({:.0f})".format(name, value["achieved"], value["constraint"])
                       for name, value in sorted(report["fmax"].items()))
    print("{:26} {:6} {:6} {:4} {:4}  {}".format(unit, used.get("TRELLIS_COMB", 0), used.get("TRELLIS_FF", 0),
          used.get("DP16KD", 0), used.get("MULT18X18D", 0), clocks))
endef
export ENGINE_OOC_SUMMARY_PY

TEST_TARGETS += lint-engine synth-engine
FULL_TARGETS += ooc-engine
