# Unit benches of the timing receiver, the output link and the clk125/clk100 hand-offs

VERIF_IO_BUILD := $(BUILD)/verif_io
VERIF_IO_COMMON := tb/unit/common
VERIF_IO_VERILATOR ?= verilator
VERIF_IO_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	-I$(VERIF_IO_COMMON)

# units under test; a mutated copy can be given on the command line, with its own build tag
VERIF_IO_TAG ?= rtl
VERIF_IO_TIMING_RX ?= rtl/link/timing_rx.v
VERIF_IO_LANE_ALIGN ?= rtl/link/lane_align.v
VERIF_IO_LANE_GEARBOX ?= rtl/link/lane_gearbox.v
VERIF_IO_OUT_LINK ?= rtl/link/out_link.v
VERIF_IO_HANDOFF_125_100 ?= rtl/cdc/handoff_125_100.v
VERIF_IO_HANDOFF_100_125 ?= rtl/cdc/handoff_100_125.v
VERIF_IO_DIR := $(VERIF_IO_BUILD)/$(VERIF_IO_TAG)

# routed delays of the hand-off net, picoseconds (Specification, section 6.3: bound 8 ns)
VERIF_IO_HANDOFF_DELAYS ?= 0 8000

.PHONY: test-unit-timing-rx test-unit-out-link test-unit-handoff

# build one bench: $(1) build name, $(2) top module, $(3) sources, $(4) extra flags
define verif_io_bench
$(VERIF_IO_DIR)/$(1)/$(2): $(3) $(VERIF_IO_COMMON)/unit_bench.svh
	rm -rf $(VERIF_IO_DIR)/$(1)/obj_dir
	mkdir -p $(VERIF_IO_DIR)/$(1)
	$(VERIF_IO_VERILATOR) $(VERIF_IO_FLAGS) $(4) --top-module $(2) --Mdir $(VERIF_IO_DIR)/$(1)/obj_dir \
		-o $(2) $(filter %.v %.sv,$(3)) \
		> $(VERIF_IO_DIR)/$(1)/build.log 2>&1 || { tail -n 30 $(VERIF_IO_DIR)/$(1)/build.log; exit 1; }
	cp $(VERIF_IO_DIR)/$(1)/obj_dir/$(2) $$@
endef

VERIF_IO_TIMING_SOURCES := tb/unit/timing_rx/tb_timing_rx.sv $(VERIF_IO_TIMING_RX) \
	$(VERIF_IO_LANE_GEARBOX) $(VERIF_IO_LANE_ALIGN) rtl/link/lane_monitor.v
VERIF_IO_OUT_LINK_SOURCES := tb/unit/out_link/tb_out_link.sv $(VERIF_IO_OUT_LINK) \
	rtl/prims/prim_oddrx2f.v sim/prims/ODDRX2F.v $(VERIF_IO_COMMON)/unit_slot_clock.sv
VERIF_IO_HANDOFF_SOURCES := tb/unit/handoff/tb_handoff.sv $(VERIF_IO_HANDOFF_125_100) \
	$(VERIF_IO_HANDOFF_100_125) rtl/ctrl/clk100_slot_phase.v

$(eval $(call verif_io_bench,timing_rx,tb_timing_rx,$(VERIF_IO_TIMING_SOURCES)))
$(eval $(call verif_io_bench,out_link,tb_out_link,$(VERIF_IO_OUT_LINK_SOURCES),--timescale 1ps/1ps))
$(foreach delay,$(VERIF_IO_HANDOFF_DELAYS),$(eval $(call verif_io_bench,handoff_$(delay),tb_handoff,\
	$(VERIF_IO_HANDOFF_SOURCES),--timescale 1ps/1ps +define+KRUMP_SIM +define+HANDOFF_DELAY_PS=$(delay))))
$(foreach delay,$(VERIF_IO_HANDOFF_DELAYS),$(eval $(call verif_io_bench,handoff_upgrade_$(delay),tb_handoff,\
	$(VERIF_IO_HANDOFF_SOURCES),--timescale 1ps/1ps +define+KRUMP_SIM +define+HANDOFF_DELAY_PS=$(delay) \
	-GOCCUPANCY=1)))

# vectors written at run time from krump.frames
$(VERIF_IO_BUILD)/vectors/timing_rx.hex: tb/unit/timing_rx/timing_vectors.py model/krump/frames.py
	mkdir -p $(dir $@)
	$(PYTHON) tb/unit/timing_rx/timing_vectors.py $@

$(VERIF_IO_BUILD)/vectors/out_link.hex: tb/unit/out_link/out_link_vectors.py model/krump/frames.py
	mkdir -p $(dir $@)
	$(PYTHON) tb/unit/out_link/out_link_vectors.py $@

# timing receiver: 40 arrival delays x 2 counter parities, DR-7 data-only words, sync_load rule
test-unit-timing-rx: $(VERIF_IO_DIR)/timing_rx/tb_timing_rx $(VERIF_IO_BUILD)/vectors/timing_rx.hex
	$< +vectors=$(VERIF_IO_BUILD)/vectors/timing_rx.hex

# output link: random F and link states, words and bit times at the ODDRX2F output
test-unit-out-link: $(VERIF_IO_DIR)/out_link/tb_out_link $(VERIF_IO_BUILD)/vectors/out_link.hex
	$< +vectors=$(VERIF_IO_BUILD)/vectors/out_link.hex

# hand-offs: clk100 offset 0..10 ns in 0.1 ns steps at each routed delay (DR-10, DR-12), the
# upgrade's occupancy group too
test-unit-handoff: $(foreach delay,$(VERIF_IO_HANDOFF_DELAYS),$(VERIF_IO_DIR)/handoff_$(delay)/tb_handoff \
		$(VERIF_IO_DIR)/handoff_upgrade_$(delay)/tb_handoff)
	@status=0; \
	for delay in $(VERIF_IO_HANDOFF_DELAYS); do \
	  echo "handoff, routed delay $$delay ps"; \
	  $(VERIF_IO_DIR)/handoff_$$delay/tb_handoff +delay_ps=$$delay || status=1; \
	  echo "handoff with the occupancy group, routed delay $$delay ps"; \
	  $(VERIF_IO_DIR)/handoff_upgrade_$$delay/tb_handoff +delay_ps=$$delay || status=1; \
	done; \
	exit $$status

TEST_TARGETS += test-unit-timing-rx test-unit-out-link test-unit-handoff
