# ============================================================================
# tb.mk
# Unit and top-level testbench targets
# ============================================================================

BUILD ?= build
VERIF ?= $(BUILD)/verif
XING  ?= rtl/common/xing.v

.PHONY: unit top top-sim top-full unit-fault top-sim-fault top-full-fault coverage-fault upset upset-full upset-fault
.PHONY: full-rate full-rate-fault gate-sim gate-sim-fault gate-ram gate-ram-fault xstate xstate-fault
.PHONY: gate-count gate-count-fault

# unit testbenches against the model's token vectors and directed hazards
unit:
	python3 tb/scripts/run_tests.py unit --build $(VERIF) --xing $(XING)

# top-level runs through the pin models, with line coverage: the CI set,
# and every test
top-sim:
	python3 tb/scripts/run_tests.py top --build $(VERIF)

top-full:
	python3 tb/scripts/run_tests.py top --full --build $(VERIF)/full

top: top-sim

# every check once on a bad input, each test must fail
unit-fault:
	python3 tb/scripts/run_tests.py unit --build $(VERIF)/fault --fault --xing $(XING)

top-sim-fault:
	python3 tb/scripts/run_tests.py top --build $(VERIF)/fault --fault

top-full-fault:
	python3 tb/scripts/run_tests.py top --full --build $(VERIF)/fault --fault

# The coverage judgement once on each bad input, every one of which must
# fail: the CI set with the ring's lines never reached, no data, an empty
# data file, a file cut short, and the CI set without its RTL lines. The
# inputs are copies of the data that top-sim leaves, so it runs after
# top-sim.
COVERAGE_FAULT := $(VERIF)/coverage-fault

coverage-fault: top-sim
	rm -rf $(COVERAGE_FAULT)
	for input in unreached none blank cut testbench; do mkdir -p $(COVERAGE_FAULT)/$$input/coverage; done
	for data in $(VERIF)/coverage/*.dat; do \
	    name=$$(basename $$data); \
	    sed -e "/\/rtl\/ring\//s/' [0-9]*$$/' 0/" $$data > $(COVERAGE_FAULT)/unreached/coverage/$$name; \
	    cp $$data $(COVERAGE_FAULT)/blank/coverage/$$name; \
	    cp $$data $(COVERAGE_FAULT)/cut/coverage/$$name; \
	    grep -v -F /rtl/ $$data > $(COVERAGE_FAULT)/testbench/coverage/$$name; \
	done
	first=$$(ls $(VERIF)/coverage/*.dat | head -n 1); name=$$(basename $$first); \
	: > $(COVERAGE_FAULT)/blank/coverage/$$name; \
	{ head -n 500 $$first; sed -n 501p $$first | cut -c 1-40; } > $(COVERAGE_FAULT)/cut/coverage/$$name
	for fault in 'unreached:.*below the target' 'none:no figure, no coverage data' \
	             'blank:no figure, .* is not a coverage data file' 'cut:no figure, unparsed line' \
	             'testbench:no figure, no RTL lines'; do \
	    input=$${fault%%:*}; \
	    python3 tb/scripts/run_tests.py coverage --build $(COVERAGE_FAULT)/$$input > $(COVERAGE_FAULT)/$$input.txt; \
	    rc=$$?; \
	    if [ $$rc -ne 1 ] || ! grep -q "^FAIL coverage: $${fault#*:}" $(COVERAGE_FAULT)/$$input.txt; then \
	        echo "coverage-fault: $$input not caught (exit $$rc)"; cat $(COVERAGE_FAULT)/$$input.txt; exit 1; fi; \
	    echo "coverage-fault: $$input caught, $$(grep '^FAIL coverage:' $(COVERAGE_FAULT)/$$input.txt)"; \
	done

# upset injection into triplicated registers and RAM words: the three runs
# that top-sim also holds, the larger campaign outside CI, and the runs with
# two copies flipped, which the comparison must catch
upset:
	python3 tb/upset/campaign.py --build $(BUILD)/upset

upset-full:
	python3 tb/upset/campaign.py --full --build $(BUILD)/upset-full

upset-fault:
	python3 tb/upset/campaign.py --fault --build $(BUILD)/upset-fault

# ----------------------------------------------------------------------------
# Release runs (outside CI)
# ----------------------------------------------------------------------------
# both heads at 50 Mevents/s for 10.6 ms of sensor time, about 20 minutes;
# the fault run uses the short case and must fail every check
full-rate:
	python3 tb/scripts/full_rate.py --build $(BUILD)/full-rate

full-rate-fault:
	python3 tb/scripts/full_rate.py --case tests/cases/full_rate_short.json \
	    --build $(BUILD)/full-rate --fault

# smoke case on the synthesized netlist with the Yosys ECP5 cell models,
# after the block RAM model has matched the RTL on both RAM shapes
gate-sim: $(BUILD)/synth/top.json gate-ram
	python3 tb/scripts/gate_sim.py $< --build $(BUILD)/gate

gate-sim-fault: $(BUILD)/synth/top.json
	python3 tb/scripts/gate_sim.py $< --build $(BUILD)/gate-fault --fault

gate-ram:
	python3 tb/scripts/gate_ram.py --build $(BUILD)/gate-ram

gate-ram-fault:
	python3 tb/scripts/gate_ram.py --build $(BUILD)/gate-ram-fault --fault

# upsets in either copy of the counter RAM on its netlist, and the run with
# each upset in the other copy, which must fail every check
gate-count:
	python3 tb/scripts/gate_count.py --build $(BUILD)/gate-count

gate-count-fault:
	python3 tb/scripts/gate_count.py --build $(BUILD)/gate-count-fault --fault

# four-state run of the image under Icarus, the heads clocked once the ring
# is trained; the fault run forces one X and must fail
xstate:
	python3 tb/scripts/xstate.py --build $(BUILD)/xstate

xstate-fault:
	python3 tb/scripts/xstate.py --build $(BUILD)/xstate --fault
