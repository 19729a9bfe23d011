# Finder: segment windows, Hough finders and track schedulers (rtl/find)

FIND_RTL := rtl/find
FIND_BUILD := $(BUILD)/find
FIND_OOC := $(FIND_BUILD)/ooc
FIND_SOURCES := $(FIND_RTL)/seg_window_store.v $(FIND_RTL)/seg_window.v \
                $(FIND_RTL)/hough_finder.v $(FIND_RTL)/track_scheduler.v $(FIND_RTL)/lookup_entry.v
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
	    $(FIND_RTL)/track_scheduler.v $(FIND_RTL)/lookup_entry.v; \
	done; \
	echo "lint-find: 16 units clean"

TEST_TARGETS += lint-find

# Out-of-context place and route at 167 MHz (outside CI). Every design is a wrapper that
# registers each port it does not connect internally, so that the paths from and to other
# units are timed as they are on the device. A design is a list of instances
# (name:module:parameters) and connections (driver=receiver, bit ranges allowed).
FIND_OOC_DESIGNS := window_sl6 window_sl7 finder_q0 finder_q3 scheduler_q1 \
                    pair_window_builder pair_window_builder_upgrade pair_finder_scheduler
FIND_OOC_FREQ := 167
FIND_OOC_SEED := 1
FIND_OOC_SOURCES := $(FIND_SOURCES) rtl/build/input_builder.v
FIND_OOC_TABLES := $(FIND_TABLES) rtl/gen/builder_tables.vh

find_instances_window_sl6 := window:seg_window:SL=6,AXIAL=1,N_CELLS=320
find_instances_window_sl7 := window:seg_window:SL=7,AXIAL=0,N_CELLS=352
find_instances_finder_q0 := finder:hough_finder:QUADRANT=0
find_instances_finder_q3 := finder:hough_finder:QUADRANT=3
find_instances_scheduler_q1 := scheduler:track_scheduler:QUADRANT=1
find_connections_window_sl6 :=
find_connections_window_sl7 :=
find_connections_finder_q0 :=
find_connections_finder_q3 :=
find_connections_scheduler_q1 :=

# stereo window 7 with the builder of quadrant 3 (its superlayer index 3)
find_instances_pair_window_builder := window:seg_window:SL=7,AXIAL=0,N_CELLS=352 \
                                      builder:input_builder:QUADRANT=3
find_connections_pair_window_builder := builder.lk_en[3]=window.lk_en[3] \
    builder.lk_id[35:27]=window.lk_id[35:27] window.lk_data[71:54]=builder.lk_data[71:54] \
    window.lk_write=builder.lk_write[3] window.lk_write_id=builder.lk_write_id[35:27] \
    window.lk_write_data=builder.lk_write_data[71:54]

# the same pair with the upgrade image's builder, which counts the stereo occupancy
find_instances_pair_window_builder_upgrade := window:seg_window:SL=7,AXIAL=0,N_CELLS=352 \
                                              builder:input_builder:QUADRANT=3,UPGRADE=1
find_connections_pair_window_builder_upgrade := $(find_connections_pair_window_builder)

# finder and scheduler of quadrant 1
find_instances_pair_finder_scheduler := finder:hough_finder:QUADRANT=1 \
                                        scheduler:track_scheduler:QUADRANT=1
find_connections_pair_finder_scheduler := finder.sel_valid=scheduler.sel_valid \
    finder.sel_col=scheduler.sel_col finder.sel_row=scheduler.sel_row \
    finder.sel_slot=scheduler.sel_slot finder.ahead_valid=scheduler.ahead_valid \
    finder.ahead_col=scheduler.ahead_col finder.ahead_row=scheduler.ahead_row

define FIND_WRAPPER_PY
import json, re, sys
ports_dir, out = sys.argv[1], sys.argv[2]
instances = [item.split(":") for item in sys.argv[3].split()]
connections = sys.argv[4].split()

def ports_of(name):
    modules = json.load(open("{}/{}.ports.json".format(ports_dir, name)))["modules"]
    top = [m for m in modules.values() if m.get("attributes", {}).get("top")][0]
    return {port: (info["direction"], len(info["bits"])) for port, info in top["ports"].items()}

def parse(end):
    match = re.fullmatch(r"(\w+)\.(\w+)(?:\[(\d+)(?::(\d+))?\])?", end)
    if not match:
        sys.exit("bad connection end " + end)
    name, port, high, low = match.groups()
    if high is None:
        return name, port, None, None
    return name, port, int(high), int(low if low is not None else high)

ports = {name: ports_of(name) for name, _, _ in instances}
driven = {}
used = {}
lines = []
for link in connections:
    driver, receiver = [parse(end) for end in link.split("=")]
    width = ports[driver[0]][driver[1]][1] if driver[2] is None else driver[2] - driver[3] + 1
    wire = "link_{}_{}_{}".format(driver[0], driver[1], len(lines))
    lines.append("    wire [{}:0] {};".format(width - 1, wire))
    for (name, port, high, low), table in ((driver, driven), (receiver, used)):
        full = ports[name][port][1]
        high, low = (full - 1, 0) if high is None else (high, low)
        table.setdefault((name, port), []).append((high, low, wire))

clocks = ("clk125", "clk100", "clk_sys")
top_ports = ["input wire clk125"]
connect = {name: [".clk125(clk125)"] for name, _, _ in instances}
for name, module, _ in instances:
    for port, (direction, width) in ports[name].items():
        if port in clocks:
            continue
        pieces = (driven if direction == "output" else used).get((name, port), [])
        bits = ["{}_{}_bit{}".format(name, port, bit) for bit in range(width)]
        lines.append("    wire [{}:0] {}_{};".format(width - 1, name, port))
        covered = set()
        for high, low, wire in pieces:
            covered.update(range(low, high + 1))
            if direction == "output":
                lines.append("    assign {} = {}_{}[{}:{}];".format(wire, name, port, high, low))
            else:
                lines.append("    assign {}_{}[{}:{}] = {};".format(name, port, high, low, wire))
        free = [bit for bit in range(width) if bit not in covered]
        for bit in free:
            outer = "{}_{}_{}".format(name, port, bit)
            if direction == "output":
                top_ports.append("output reg {}".format(outer))
                lines.append("    always @(posedge clk125) {} <= {}_{}[{}];".format(outer, name, port, bit))
            else:
                top_ports.append("input wire {}".format(outer))
                lines.append("    reg {}_q;".format(outer))
                lines.append("    always @(posedge clk125) {}_q <= {};".format(outer, outer))
                lines.append("    assign {}_{}[{}] = {}_q;".format(name, port, bit, outer))
        connect[name].append(".{0}({1}_{0})".format(port, name))
for name, module, parameters in instances:
    settings = ", ".join(".{}({})".format(*item.split("=")) for item in parameters.split(",") if item)
    lines.append("    {} #({}) {} ({});".format(module, settings, name, ", ".join(connect[name])))
text = "module ooc_top (\n    " + ",\n    ".join(top_ports) + "\n);\n" + "\n".join(lines) + "\nendmodule\n"
open(out, "w").write(text)
endef
export FIND_WRAPPER_PY

# ports of each instance, the wrapper, then synthesis of the wrapper
define find_synth
	set -e; \
	for item in $(find_instances_$(1)); do \
	  name=$${item%%:*}; rest=$${item#*:}; module=$${rest%%:*}; parameters=$${rest#*:}; \
	  chparam=$$(echo "$$parameters" | tr ',' '\n' | sed -n 's/^\(.*\)=\(.*\)$$/-chparam \1 \2/p' | tr '\n' ' '); \
	  TMPDIR=/tmp yosys -q -p "read_verilog -defer -Irtl/gen $(FIND_OOC_SOURCES); \
	    hierarchy -top $$module $$chparam; proc; write_json $(FIND_OOC)/$(1)/$$name.ports.json" > /dev/null; \
	done; \
	$(PYTHON) -c "$$FIND_WRAPPER_PY" $(FIND_OOC)/$(1) $(FIND_OOC)/$(1)/wrapper.v \
	  "$(find_instances_$(1))" "$(find_connections_$(1))"; \
	TMPDIR=/tmp yosys -q -l $(FIND_OOC)/$(1)/synth.log \
	  -p "read_verilog -Irtl/gen $(FIND_OOC_SOURCES) $(FIND_OOC)/$(1)/wrapper.v; \
	      synth_ecp5 -nowidelut -top ooc_top -json $(FIND_OOC)/$(1)/netlist.json; \
	      tee -q -o $(FIND_OOC)/$(1)/stat.txt stat" > /dev/null
endef

# place and route of one design; nextpnr also exits non-zero on a missed frequency, which the
# summary counts, so only a run without a timing report is a tool failure
define find_pnr
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --freq $(FIND_OOC_FREQ) \
	  --seed $(FIND_OOC_SEED) --json $(FIND_OOC)/$(1)/netlist.json --log $(FIND_OOC)/$(1)/pnr.log \
	  --report $(FIND_OOC)/$(1)/report.json > /dev/null 2>&1 \
	  || grep -q "Max frequency for clock" $(FIND_OOC)/$(1)/pnr.log \
	  || echo "$(1)" >> $(FIND_OOC)/failed.txt
endef

ooc-find:
	@rm -f $(FIND_OOC)/failed.txt $(FIND_OOC)/summary.txt
	@$(foreach design,$(FIND_OOC_DESIGNS),mkdir -p $(FIND_OOC)/$(design);)
	@echo "ooc-find: synthesis of $(FIND_OOC_DESIGNS)"
	@$(foreach design,$(FIND_OOC_DESIGNS),($(call find_synth,$(design)) || echo "$(design) synthesis" >> $(FIND_OOC)/failed.txt) &) wait
	@echo "ooc-find: place and route at $(FIND_OOC_FREQ) MHz, seed $(FIND_OOC_SEED)"
	@$(foreach design,$(FIND_OOC_DESIGNS),($(call find_pnr,$(design))) &) wait
	@printf '%-22s %6s %6s %4s %6s %9s\n' design LUT4 FF EBR CCU2C Fmax_MHz > $(FIND_OOC)/summary.txt
	@passed=0; failed=0; for design in $(FIND_OOC_DESIGNS); do \
	  stat=$(FIND_OOC)/$$design/stat.txt; log=$(FIND_OOC)/$$design/pnr.log; \
	  count() { awk -v cell=$$1 '$$2 == cell { n = $$1 } END { print n + 0 }' $$stat 2>/dev/null || echo 0; }; \
	  fmax=$$(grep -o "Max frequency for clock '[^']*clk125': [0-9.]*" $$log 2>/dev/null | tail -1 | awk '{print $$NF}'); \
	  printf '%-22s %6s %6s %4s %6s %9s\n' $$design $$(count LUT4) $$(count TRELLIS_FF) \
	    $$(count DP16KD) $$(count CCU2C) $${fmax:-none} >> $(FIND_OOC)/summary.txt; \
	  if [ -n "$$fmax" ] && awk -v f=$$fmax -v t=$(FIND_OOC_FREQ) 'BEGIN { exit !(f >= t) }'; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	cat $(FIND_OOC)/summary.txt; \
	if [ -s $(FIND_OOC)/failed.txt ]; then echo "ooc-find: tool failures: $$(tr '\n' ' ' < $(FIND_OOC)/failed.txt)"; fi; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

FULL_TARGETS += ooc-find
