# ============================================================================
# Makefile
# Build, test and implementation targets
# ============================================================================

BUILD   ?= build
SEED    ?= 1
REGIONS ?= 0
export TMPDIR ?= /tmp

RTL_COMMON := $(sort $(wildcard rtl/common/*.v))
RTL_UNITS  := $(sort $(wildcard rtl/rx/*.v rtl/filt/*.v rtl/flick/*.v rtl/rate/*.v rtl/coder/*.v rtl/ring/*.v rtl/host/*.v))
RTL        := $(RTL_COMMON) $(RTL_UNITS) rtl/top.v
LPF        := constraints/top.lpf
DEVICE     := --85k --package CABGA756 --speed 8

.PHONY: all test lint pins model-test synth pack pnr model clean mutants boundary boundary-fault unit-filt unit-flick unit-rate unit-coder sync-inputs-fault \
        $(addprefix ooc-,filt flick rate coder ring host rx)

all: test

# ----------------------------------------------------------------------------
# Checks run in CI
# ----------------------------------------------------------------------------
test: model-test lint pins unit top-sim synth pack mutants boundary-fault sync-inputs-fault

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

pnr: $(BUILD)/synth/top.json
	mkdir -p $(BUILD)/pnr-$(SEED)
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --seed $(SEED) \
	    --placer static --router router1 --pre-place flow/capture_place.py \
	    $(if $(filter 1,$(REGIONS)),--pre-place flow/floorplan.py) \
	    --textcfg $(BUILD)/pnr-$(SEED)/top.config \
	    --write $(BUILD)/pnr-$(SEED)/placed.json \
	    --report $(BUILD)/pnr-$(SEED)/report.json \
	    --log $(BUILD)/pnr-$(SEED)/nextpnr.log || true
	python3 flow/placement_png.py $(BUILD)/pnr-$(SEED)/placed.json $(BUILD)/pnr-$(SEED)/placement.png
	python3 flow/check_regions.py $(BUILD)/pnr-$(SEED)/placed.json constraints/regions.json \
	    | tee $(BUILD)/pnr-$(SEED)/regions.txt
	python3 flow/timing_summary.py $(BUILD)/pnr-$(SEED)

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

bitstream: pnr
	ecppack $(BUILD)/pnr-$(SEED)/top.config $(BUILD)/pnr-$(SEED)/top.bit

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
