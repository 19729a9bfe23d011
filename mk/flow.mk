# Implementation flow: synthesis, place and route, packing, out-of-context timing

FLOW_BUILD := $(BUILD)/flow
FLOW_PLACER ?= static
FLOW_SEEDS ?= 1 2 3 4
UNIT ?=
FREQ ?= 125
SYNTH_INPUTS := rtl flow/synth.sh flow/sources.py

.PHONY: synth synth-upgrade synth-ci synth-upgrade-ci pnr-ship pnr-upgrade pack-ship pack-upgrade ooc multiboot

# shipping and upgrade image, then the utilisation check
synth:
	scripts/stamp.sh $(FLOW_BUILD)/ship/synth.stamp $(SYNTH_INPUTS) -- \
	    flow/synth.sh 0 $(FLOW_BUILD)/ship
	$(PYTHON) flow/utilisation.py $(FLOW_BUILD)/ship/stat.txt --image shipping

synth-upgrade:
	scripts/stamp.sh $(FLOW_BUILD)/upgrade/synth.stamp $(SYNTH_INPUTS) -- \
	    flow/synth.sh 1 $(FLOW_BUILD)/upgrade
	$(PYTHON) flow/utilisation.py $(FLOW_BUILD)/upgrade/stat.txt --image upgrade

# CI: the same images with the unit boundaries kept, for packing only
synth-ci:
	scripts/stamp.sh $(FLOW_BUILD)/ship-ci/synth.stamp $(SYNTH_INPUTS) -- \
	    flow/synth.sh 0 $(FLOW_BUILD)/ship-ci hierarchy
	$(PYTHON) flow/utilisation.py $(FLOW_BUILD)/ship-ci/stat.txt --image shipping

synth-upgrade-ci:
	scripts/stamp.sh $(FLOW_BUILD)/upgrade-ci/synth.stamp $(SYNTH_INPUTS) -- \
	    flow/synth.sh 1 $(FLOW_BUILD)/upgrade-ci hierarchy
	$(PYTHON) flow/utilisation.py $(FLOW_BUILD)/upgrade-ci/stat.txt --image upgrade

# release runs: every clock met on the committed seed and on at least one other
pnr-ship: synth
	flow/seeds.sh $(FLOW_BUILD)/ship/krump_top.json $(FLOW_BUILD)/ship shipping \
	    $(FLOW_PLACER) strict $(FLOW_SEEDS)

pnr-upgrade: synth-upgrade
	flow/seeds.sh $(FLOW_BUILD)/upgrade/krump_top.json $(FLOW_BUILD)/upgrade upgrade \
	    $(FLOW_PLACER) strict $(FLOW_SEEDS)

# CI: pack an image with the pins and I/O types of the LPF applied, then check what nextpnr
# applied. Place, route and ecppack run in pnr-ship and pnr-upgrade (make full).
define flow_pack
	mkdir -p $(2)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(1)/krump_top.json \
	    --lpf constraints/krump.lpf --pack-only --write $(2)/packed.json \
	    --log $(2)/nextpnr.log --quiet
	$(PYTHON) scripts/check_constraints.py --packed $(2)/packed.json
	rm -f $(2)/packed.json
endef

pack-ship: synth-ci
	$(call flow_pack,$(FLOW_BUILD)/ship-ci,$(FLOW_BUILD)/ship-pack)
	@echo "pack-ship: shipping image packed with every pin and I/O type"

pack-upgrade: synth-upgrade-ci
	$(call flow_pack,$(FLOW_BUILD)/upgrade-ci,$(FLOW_BUILD)/upgrade-pack)
	@echo "pack-upgrade: upgrade image packed with every pin and I/O type"

# out-of-context timing of one unit: make ooc UNIT=hough_finder FREQ=125
ooc:
	@test -n "$(UNIT)" || { echo "ooc: name the module, make ooc UNIT=<module>"; exit 1; }
	mkdir -p $(FLOW_BUILD)/ooc/$(UNIT)
	$(PYTHON) flow/sources.py > $(FLOW_BUILD)/ooc/$(UNIT)/sources.txt
	TMPDIR=/tmp yosys -q -l $(FLOW_BUILD)/ooc/$(UNIT)/yosys.log -p "read_verilog -defer -I rtl/gen \
	    $$(tr '\n' ' ' < $(FLOW_BUILD)/ooc/$(UNIT)/sources.txt); hierarchy -top $(UNIT); \
	    synth_ecp5 -nowidelut -top $(UNIT) -json $(FLOW_BUILD)/ooc/$(UNIT)/$(UNIT).json; \
	    tee -q -o $(FLOW_BUILD)/ooc/$(UNIT)/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(FREQ) \
	    --json $(FLOW_BUILD)/ooc/$(UNIT)/$(UNIT).json --placer $(FLOW_PLACER) \
	    --report $(FLOW_BUILD)/ooc/$(UNIT)/report.json --log $(FLOW_BUILD)/ooc/$(UNIT)/nextpnr.log \
	    --quiet --timing-allow-fail
	@grep -E "Max frequency|Total LUT4s" $(FLOW_BUILD)/ooc/$(UNIT)/nextpnr.log | tail -n 4

TEST_TARGETS += synth-ci pack-ship synth-upgrade-ci pack-upgrade
TEST_AFTER += pack-ship:synth-ci pack-upgrade:synth-upgrade-ci
FULL_TARGETS += pnr-ship pnr-upgrade

# One flash image, upgrade primary and shipping golden, from the committed (first) seed of each
# image. It reads the seeds that pnr-ship and pnr-upgrade left and routes none again, so it fails
# when a committed seed misses. Under make full it waits for both runs.
multiboot:
	flow/multiboot.sh $(FLOW_BUILD)/ship/seed$(firstword $(FLOW_SEEDS)) \
	    $(FLOW_BUILD)/upgrade/seed$(firstword $(FLOW_SEEDS)) $(FLOW_BUILD)/multiboot

ifneq ($(filter full,$(MAKECMDGOALS)),)
multiboot: pnr-ship pnr-upgrade
endif
FULL_TARGETS += multiboot
