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

.PHONY: all test lint pins model-test synth pack pnr regions regions-test model clean mutants unit-filt unit-flick unit-rate unit-coder

all: test

# ----------------------------------------------------------------------------
# Checks run in CI
# ----------------------------------------------------------------------------
test: model-test lint pins regions-test unit top-sim synth pack mutants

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

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------
$(BUILD)/synth/top.json: $(RTL) flow/synth.ys
	mkdir -p $(BUILD)/synth
	sed -e 's|{SOURCES}|$(RTL)|' -e 's|{OUT}|$(BUILD)/synth|g' flow/synth.ys > $(BUILD)/synth/synth.ys
	yosys -q -l $(BUILD)/synth/yosys.log $(BUILD)/synth/synth.ys
	python3 flow/check_synth.py $(BUILD)/synth

synth: $(BUILD)/synth/top.json

pack: $(BUILD)/synth/top.json
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only \
	    --log $(BUILD)/pack/nextpnr.log
	python3 flow/check_log.py $(BUILD)/pack/nextpnr.log

# Copy regions are on by default, and REGIONS=0 places without them for
# comparison only. PLACER=heap selects the heap placer, and PNR_FLAGS adds
# nextpnr options. The placement is also written before routing, so that
# the picture and the region check run when routing does not finish.
PNR := $(BUILD)/pnr-$(PLACER)-$(SEED)$(if $(filter 1,$(REGIONS)),,-free)

pnr: $(BUILD)/synth/top.json
	mkdir -p $(PNR)
	PROTECTED=$(BUILD)/synth/protected.tsv PLACED=$(PNR)/placed-pre-route.json \
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --seed $(SEED) \
	    --placer $(PLACER) --router router1 $(PNR_FLAGS) --pre-place flow/capture_place.py \
	    $(if $(filter 1,$(REGIONS)),--pre-place flow/floorplan.py) --pre-route flow/dump_place.py \
	    --textcfg $(PNR)/top.config \
	    --write $(PNR)/placed.json \
	    --report $(PNR)/report.json \
	    --log $(PNR)/nextpnr.log || true
	placed=$(PNR)/placed.json; [ -f $$placed ] || placed=$(PNR)/placed-pre-route.json; \
	python3 flow/placement_png.py $$placed $(PNR)/placement.png constraints/regions.json; \
	python3 flow/check_regions.py $$placed constraints/regions.json $(BUILD)/synth/protected.tsv \
	    > $(PNR)/regions.txt; rc=$$?; tail -16 $(PNR)/regions.txt; \
	    [ $(REGIONS) = 0 ] || exit $$rc
	python3 flow/timing_summary.py $(PNR)

# Unit and copy boxes from the device's sites and the synthesized netlist
regions: $(BUILD)/synth/top.json
	mkdir -p $(BUILD)/regions
	DEVICE_SITES=$(BUILD)/regions/sites.json nextpnr-ecp5 $(DEVICE) --run flow/device_sites.py \
	    --log $(BUILD)/regions/sites.log
	python3 flow/derive_regions.py $(BUILD)/regions/sites.json $(BUILD)/synth constraints/regions.json \
	    | tee $(BUILD)/regions/derive.txt

# one core unit out of context, a third above its clock: make ooc-filt, ...
# The receiver, ring and host hold I/O cells and are timed through their
# pinned wrappers (runs/ooc-rx.md, runs/ooc-ring.md, runs/ooc-host.md).
OOC_UNITS := filt flick rate coder

$(addprefix ooc-,$(OOC_UNITS)): ooc-%: $(RTL)
	mkdir -p $(BUILD)/ooc-$*
	yosys -q -l $(BUILD)/ooc-$*/yosys.log -p "read_verilog -Irtl/common $(RTL_COMMON) $(wildcard rtl/$*/*.v); \
	    synth_ecp5 -nowidelut -top $* -json $(BUILD)/ooc-$*/$*.json"
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $(BUILD)/ooc-$*/$*.json --freq 120 \
	    --placer static --seed $(SEED) --report $(BUILD)/ooc-$*/report.json \
	    --log $(BUILD)/ooc-$*/nextpnr.log
	python3 flow/timing_summary.py $(BUILD)/ooc-$*

bitstream: pnr
	ecppack $(PNR)/top.config $(PNR)/top.bit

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
