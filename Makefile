# ============================================================================
# Makefile
# Build, test and implementation targets
# ============================================================================

BUILD   ?= build
SEED    ?= 1
REGIONS ?= 1
PLACER  ?= static
PNR_FLAGS ?=
export TMPDIR ?= /tmp

RTL_COMMON := $(sort $(wildcard rtl/common/*.v))
RTL_UNITS  := $(sort $(wildcard rtl/rx/*.v rtl/filt/*.v rtl/flick/*.v rtl/rate/*.v rtl/coder/*.v rtl/ring/*.v rtl/host/*.v))
RTL        := $(RTL_COMMON) $(RTL_UNITS) rtl/top.v
LPF        := constraints/top.lpf
DEVICE     := --85k --package CABGA756 --speed 8

.PHONY: all release bitstream test lint pins model-test synth pack pnr flow-test regions regions-test model clean mutants boundary boundary-fault sync-inputs-fault unit-filt unit-flick unit-rate unit-coder \
        $(addprefix ooc-,filt flick rate coder ring host rx)

all: test

# ----------------------------------------------------------------------------
# Checks run in CI
# ----------------------------------------------------------------------------
test: model-test lint pins flow-test regions-test unit gate-count gate-count-fault top-sim synth pack mutants \
      boundary-fault sync-inputs-fault coverage-fault

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-TIMESCALEMOD -Irtl/common \
	    --top-module top $(RTL) tb/prims/ecp5_prims.v

pins:
	python3 flow/check_pins.py rtl/top.v $(LPF)

model-test:
	cd model && python3 -m pytest -q tests

unit-filt unit-flick unit-rate unit-coder:
	python3 flow/unit_check.py $(@:unit-%=%) --build $(BUILD)/verif-quick

mutants:
	python3 flow/mutants.py run

# unit outputs from flip-flops, on a hierarchy-preserving elaboration; make
# synth runs the same check on its own netlist
boundary:
	python3 flow/check_boundary.py --build $(BUILD)/boundary $(RTL)

# the check once on a bad input: it must fail on the gated output, and only
# on that one
boundary-fault:
	mkdir -p $(BUILD)/boundary-fault
	python3 flow/check_boundary.py --build $(BUILD)/boundary-fault \
	    --units u_source=left,u_neighbour=left,u_sink=right tests/cases/boundary_bad.v \
	    > $(BUILD)/boundary-fault/report.txt; test $$? -eq 1
	grep -q '^FAIL u_source.out_valid\[0\]: driven by' $(BUILD)/boundary-fault/report.txt
	grep -q '^9 passed, 1 failed$$' $(BUILD)/boundary-fault/report.txt

# The region check must pass on a hand-written placement and fail on each
# planted fault: a copy moved into a sibling box, and a bit of no unit. A
# small design then places with its copies and packed clusters held, and
# the heap placer must refuse it with the cluster roots left free.
REGION_CASES := tests/cases/regions

regions-test:
	mkdir -p $(BUILD)/regions-test
	python3 flow/check_regions.py $(REGION_CASES)/placed_good.json $(REGION_CASES)/regions.json \
	    $(REGION_CASES)/protected.tsv > $(BUILD)/regions-test/good.txt
	for fault in sibling,placed_sibling,protected,shared unmapped,placed_good,protected_unmapped,unmapped; do \
	    set -- $$(echo $$fault | tr , ' '); \
	    python3 flow/check_regions.py $(REGION_CASES)/$$2.json $(REGION_CASES)/regions.json \
	        $(REGION_CASES)/$$3.tsv > $(BUILD)/regions-test/$$1.txt; \
	    rc=$$?; \
	    if [ $$rc -ne 1 ] || ! grep -q "^FAIL $$4:" $(BUILD)/regions-test/$$1.txt; then \
	        echo "regions-test: $$1 not caught (exit $$rc)"; exit 1; fi; \
	    echo "regions-test: $$1 caught"; \
	done
	yosys -q -l $(BUILD)/regions-test/yosys.log -p "read_verilog -I rtl/common rtl/common/tmr.v rtl/common/sync.v \
	    $(REGION_CASES)/cluster.v; hierarchy -top cluster; proc; setattr -set keep 1 t:\$$adff; \
	    synth_ecp5 -top cluster -nowidelut -json $(BUILD)/regions-test/top.json; \
	    tee -q -o $(BUILD)/regions-test/stat.txt stat"
	python3 flow/check_synth.py $(BUILD)/regions-test cluster
	REGIONS_FILE=$(REGION_CASES)/cluster_regions.json PROTECTED=$(BUILD)/regions-test/protected.tsv \
	    nextpnr-ecp5 $(DEVICE) --out-of-context --json $(BUILD)/regions-test/top.json --placer heap --no-route \
	    --pre-place flow/floorplan.py --write $(BUILD)/regions-test/placed.json --log $(BUILD)/regions-test/held.log
	python3 flow/check_regions.py $(BUILD)/regions-test/placed.json $(REGION_CASES)/cluster_regions.json \
	    $(BUILD)/regions-test/protected.tsv
	if CLUSTERS=0 REGIONS_FILE=$(REGION_CASES)/cluster_regions.json PROTECTED=$(BUILD)/regions-test/protected.tsv \
	    nextpnr-ecp5 $(DEVICE) --out-of-context --json $(BUILD)/regions-test/top.json --placer heap --no-route \
	    --pre-place flow/floorplan.py --log $(BUILD)/regions-test/free.log > /dev/null 2>&1 \
	    || ! grep -q "Unable to find legal placement" $(BUILD)/regions-test/free.log; then \
	    echo "regions-test: free cluster roots were placed"; exit 1; fi
	echo "regions-test: free cluster roots refused by the heap placer"

# the synchronizer input check once on a bad input: four first stages behind
# a voter or a gate must fail, the three fed copy by copy must pass
sync-inputs-fault:
	mkdir -p $(BUILD)/sync-inputs-fault
	yosys -q -l $(BUILD)/sync-inputs-fault/yosys.log -p "read_verilog -Irtl/common rtl/common/sync.v \
	    rtl/common/tmr.v tests/cases/sync_inputs_bad.v; hierarchy -top sync_inputs_bad; proc; \
	    setattr -set keep 1 t:\$$adff; synth_ecp5 -top sync_inputs_bad -nowidelut \
	    -json $(BUILD)/sync-inputs-fault/top.json"
	python3 flow/check_sync_inputs.py $(BUILD)/sync-inputs-fault/top.json --top sync_inputs_bad \
	    > $(BUILD)/sync-inputs-fault/report.txt; test $$? -eq 1
	grep -q '^FAIL u_bad_sync.u_s0.meta\[0\]: driven by LUT4' $(BUILD)/sync-inputs-fault/report.txt
	grep -q '^FAIL u_gated_sync.meta\[0\]: driven by LUT4' $(BUILD)/sync-inputs-fault/report.txt
	grep -q '^3 passed, 4 failed$$' $(BUILD)/sync-inputs-fault/report.txt

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------
$(BUILD)/synth/top.json: $(RTL) flow/synth.ys
	mkdir -p $(BUILD)/synth
	sed -e 's|{SOURCES}|$(RTL)|' -e 's|{OUT}|$(BUILD)/synth|g' flow/synth.ys > $(BUILD)/synth/synth.ys
	yosys -q -l $(BUILD)/synth/yosys.log $(BUILD)/synth/synth.ys
	python3 flow/check_synth.py $(BUILD)/synth
	python3 flow/check_boundary.py --json $(BUILD)/synth/hier.json
	python3 flow/check_sync_inputs.py $(BUILD)/synth/top.json > $(BUILD)/synth/sync_inputs.txt; \
	    status=$$?; tail -n 3 $(BUILD)/synth/sync_inputs.txt; exit $$status

synth: $(BUILD)/synth/top.json

pack: $(BUILD)/synth/top.json
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only \
	    --log $(BUILD)/pack/nextpnr.log
	python3 flow/check_log.py $(BUILD)/pack/nextpnr.log

# Every check runs and writes its record before the target fails on any of
# them, so one run gives the regions, crossings and timing together. Copy
# regions are on by default, and REGIONS=0 places without them for
# comparison only, when the region check is reported but does not fail
# the run. PLACER=heap selects the heap placer, and PNR_FLAGS adds nextpnr
# options. The placement is also written before routing, so that the
# picture and the region check run when routing does not finish.
#
# With SEEDED=1 the netlist is first placed with its LSR nets removed,
# which the static placer legalises near its solver positions. Then
# flow/legalise_sets.py deals the logic cells of every window of tiles out
# again, one clock and LSR set a tile, and binds every cell weakly before
# the placer's refinement (runs/pnr-full.md, seventh attempt).
# EBR_PLAN=1 (the default) fixes every EBR at the site that the floorplan
# document's EBR plan gives it (flow/ebr_place.py).
SEEDED ?= 0
EBR_PLAN ?= 1
EBR_FLAGS := $(if $(filter 1,$(EBR_PLAN)),--pre-place flow/ebr_place.py)
PNR := $(BUILD)/pnr-$(PLACER)-$(SEED)$(if $(filter 1,$(REGIONS)),,-free)$(if $(filter 1,$(SEEDED)),-seeded)
REGION_FLAGS := $(if $(filter 1,$(REGIONS)),--pre-place flow/floorplan.py)

# With the regions the relaxed netlist is placed twice, because the static
# placer does not legalise it with the regions held: first without them,
# then with only the held cells dealt into their boxes from that placement
# (flow/legalise_regions.py, HELD_ONLY=1) and the rest placed around them
# (runs/pnr-regions.md).
LEGALISE := $(if $(filter 1,$(REGIONS)),flow/legalise_regions.py,flow/legalise_sets.py)

ifeq ($(REGIONS),1)
$(PNR)/relaxed-placed.json: $(BUILD)/synth/top.json flow/relax_lsr.py flow/capture_place.py flow/ebr_place.py \
                            flow/floorplan.py flow/legalise_regions.py constraints/regions.json
	mkdir -p $(PNR)
	python3 flow/relax_lsr.py $< $(PNR)/relaxed.json
	nextpnr-ecp5 $(DEVICE) --json $(PNR)/relaxed.json --lpf $(LPF) --seed $(SEED) \
	    --placer $(PLACER) $(PNR_FLAGS) --pre-place flow/capture_place.py $(EBR_FLAGS) \
	    --no-route --write $(PNR)/relaxed-free.json --log $(PNR)/relaxed-free.log
	PROTECTED=$(BUILD)/synth/protected.tsv SEED_PLACED=$(PNR)/relaxed-free.json HELD_ONLY=1 \
	nextpnr-ecp5 $(DEVICE) --json $(PNR)/relaxed.json --lpf $(LPF) --seed $(SEED) \
	    --placer $(PLACER) $(PNR_FLAGS) --pre-place flow/capture_place.py $(EBR_FLAGS) \
	    --pre-place flow/floorplan.py --pre-place flow/legalise_regions.py \
	    --no-route --write $(PNR)/relaxed-placed.json --log $(PNR)/relaxed.log
else
$(PNR)/relaxed-placed.json: $(BUILD)/synth/top.json flow/relax_lsr.py flow/capture_place.py flow/ebr_place.py
	mkdir -p $(PNR)
	python3 flow/relax_lsr.py $< $(PNR)/relaxed.json
	nextpnr-ecp5 $(DEVICE) --json $(PNR)/relaxed.json --lpf $(LPF) --seed $(SEED) \
	    --placer $(PLACER) $(PNR_FLAGS) --pre-place flow/capture_place.py $(EBR_FLAGS) \
	    --no-route --write $(PNR)/relaxed-placed.json --log $(PNR)/relaxed.log
endif

pnr: $(BUILD)/synth/top.json $(if $(filter 1,$(SEEDED)),$(PNR)/relaxed-placed.json)
	mkdir -p $(PNR)
	PROTECTED=$(BUILD)/synth/protected.tsv PLACED=$(PNR)/placed-pre-route.json \
	SEED_PLACED=$(PNR)/relaxed-placed.json \
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --seed $(SEED) \
	    --placer $(PLACER) --router router1 $(PNR_FLAGS) --pre-place flow/capture_place.py \
	    $(EBR_FLAGS) $(REGION_FLAGS) $(if $(filter 1,$(SEEDED)),--pre-place $(LEGALISE)) \
	    --pre-route flow/dump_place.py \
	    --textcfg $(PNR)/top.config \
	    --write $(PNR)/placed.json \
	    --report $(PNR)/report.json --detailed-timing-report \
	    --sdf $(PNR)/top.sdf \
	    --log $(PNR)/nextpnr.log || true
	placed=$(PNR)/placed.json; [ -f $$placed ] || placed=$(PNR)/placed-pre-route.json; \
	python3 flow/placement_png.py $$placed $(PNR)/placement.png constraints/regions.json; \
	status=0; \
	python3 flow/check_regions.py $$placed constraints/regions.json $(BUILD)/synth/protected.tsv \
	    > $(PNR)/regions.txt || [ $(REGIONS) = 0 ] || status=1; \
	tail -16 $(PNR)/regions.txt; \
	python3 flow/check_crossings.py $(PNR) > $(PNR)/crossings.txt || status=1; \
	sed -n '/^Failures:/,$$p' $(PNR)/crossings.txt | grep -v '^$$' || tail -n 1 $(PNR)/crossings.txt; \
	python3 flow/timing_summary.py $(PNR) || status=1; \
	exit $$status

# timing and crossing checks on small routed cases, each seen to fail once
flow-test:
	mkdir -p $(BUILD)
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider flow/tests --basetemp=$(BUILD)/flow-test

# Unit and copy boxes from the device's sites and the synthesized netlist
regions: $(BUILD)/synth/top.json
	mkdir -p $(BUILD)/regions
	DEVICE_SITES=$(BUILD)/regions/sites.json nextpnr-ecp5 $(DEVICE) --run flow/device_sites.py \
	    --log $(BUILD)/regions/sites.log
	python3 flow/derive_regions.py $(BUILD)/regions/sites.json $(BUILD)/synth constraints/regions.json \
	    > $(BUILD)/regions/derive.txt; status=$$?; cat $(BUILD)/regions/derive.txt; exit $$status

# one core unit out of context, a third above its clock: make ooc-filt, ...
OOC_UNITS := filt flick rate coder

$(addprefix ooc-,$(OOC_UNITS)): ooc-%: $(RTL)
	mkdir -p $(BUILD)/ooc-$*
	yosys -q -l $(BUILD)/ooc-$*/yosys.log -p "read_verilog -Irtl/common $(RTL_COMMON) $(wildcard rtl/$*/*.v); \
	    synth_ecp5 -nowidelut -top $* -json $(BUILD)/ooc-$*/$*.json"
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $(BUILD)/ooc-$*/$*.json --freq 120 \
	    --placer static --seed $(SEED) --report $(BUILD)/ooc-$*/report.json \
	    --log $(BUILD)/ooc-$*/nextpnr.log
	python3 flow/timing_summary.py $(BUILD)/ooc-$*

# The ring and the host drive I/O cells, which are replaced by fabric
# stand-ins out of context, and carry several clocks, each with its own target.
OOC_CLOCKS_ring := hram_clk:133.33 hram_clk90:133.33 cap_clk:133.33 link_clk:133.33 core_clk:120
OOC_CLOCKS_host := core_clk:120 link_clk:133.33 up_clk:66.67 osc_clk:33.33

ooc-ring ooc-host: ooc-%: $(RTL) flow/ooc/io_soft.v flow/ooc/clocks.py
	mkdir -p $(BUILD)/ooc-$*
	yosys -q -l $(BUILD)/ooc-$*/yosys.log -p "read_verilog -Irtl/common $(RTL_COMMON) $(wildcard rtl/$*/*.v) \
	    flow/ooc/io_soft.v; hierarchy -top $*; proc; flatten; hierarchy -top $*; setattr -set keep 1 t:\$$adff; \
	    synth_ecp5 -nowidelut -top $* -json $(BUILD)/ooc-$*/$*.json"
	OOC_CLOCKS="$(OOC_CLOCKS_$*)" nextpnr-ecp5 $(DEVICE) --out-of-context --json $(BUILD)/ooc-$*/$*.json \
	    --pre-pack flow/ooc/clocks.py --placer static --seed $(SEED) --report $(BUILD)/ooc-$*/report.json \
	    --log $(BUILD)/ooc-$*/nextpnr.log
	python3 flow/timing_summary.py $(BUILD)/ooc-$*

# The receiver's capture cells need their pins, so it is placed in a pinned
# wrapper on the head A pins, and its clock is derived from the 333 MHz pad.
ooc-rx: $(RTL) flow/ooc/rx_pinned.v flow/ooc/rx_pinned.lpf
	mkdir -p $(BUILD)/ooc-rx
	yosys -q -l $(BUILD)/ooc-rx/yosys.log -p "read_verilog -Irtl/common $(RTL_COMMON) $(wildcard rtl/rx/*.v) \
	    flow/ooc/rx_pinned.v; hierarchy -top rx_pinned; proc; setattr -set keep 1 t:\$$adff; \
	    synth_ecp5 -nowidelut -top rx_pinned -json $(BUILD)/ooc-rx/rx.json"
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/ooc-rx/rx.json --lpf flow/ooc/rx_pinned.lpf \
	    --placer static --seed $(SEED) --report $(BUILD)/ooc-rx/report.json \
	    --log $(BUILD)/ooc-rx/nextpnr.log
	python3 flow/timing_summary.py $(BUILD)/ooc-rx

# packs the routed image of SEED, routing it first if it has not been
bitstream: $(BUILD)/synth/top.json
	test -s $(PNR)/top.config || $(MAKE) pnr SEED=$(SEED) REGIONS=$(REGIONS) SEEDED=$(SEEDED) PLACER=$(PLACER)
	ecppack $(PNR)/top.config $(PNR)/top.bit

# ----------------------------------------------------------------------------
# Release runs (outside CI)
# ----------------------------------------------------------------------------
# Everything a release needs, from a clean checkout: every CI check, the
# full-rate, gate-level and four-state runs, place and route on the
# committed seed and three others side by side, and the bitstream of the
# committed seed. Run it as make -j4 release; each routed seed takes about
# 50 minutes and one core. The image places only without the copy regions
# and through the relaxed netlist (known issues), so the release runs use
# that flow. A seed that misses is recorded, not fatal: the seed table
# fails unless the committed seed, the first of SEEDS, and at least one
# other meet every clock, hold and crossing check. The committed seed is
# 2: on the netlist of the release seeds 1 and 4 miss core_clk on head A's
# flicker state update (runs/pnr-full.md, eleventh attempt).
SEEDS ?= 2 1 3 4
RELEASE_FLOW := SEEDED=1 REGIONS=0 PLACER=$(PLACER)

pnr-seed-%: $(BUILD)/synth/top.json
	-$(MAKE) pnr SEED=$* $(RELEASE_FLOW)

release: test full-rate gate-sim xstate $(addprefix pnr-seed-,$(SEEDS))
	python3 flow/seed_table.py $(foreach s,$(SEEDS),$(BUILD)/pnr-$(PLACER)-$(s)-free-seeded) \
	    > $(BUILD)/seed_table.md; status=$$?; cat $(BUILD)/seed_table.md; exit $$status
	$(MAKE) bitstream SEED=$(firstword $(SEEDS)) $(RELEASE_FLOW)

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
-include murphi/filt.mk murphi/ring.mk

model: filt-model ring-model

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------
-include tb/tb.mk

clean:
	rm -rf $(BUILD)/*
