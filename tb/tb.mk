# ============================================================================
# tb.mk
# Unit and top-level testbench targets
# ============================================================================

BUILD ?= build
VERIF ?= $(BUILD)/verif

.PHONY: unit top top-sim top-full unit-fault top-sim-fault top-full-fault upset upset-full upset-fault

# unit testbenches against the model's token vectors and directed hazards
unit:
	python3 tb/scripts/run_tests.py unit --build $(VERIF)

# top-level runs through the pin models, with line coverage: the CI set,
# and every test
top-sim:
	python3 tb/scripts/run_tests.py top --build $(VERIF)

top-full:
	python3 tb/scripts/run_tests.py top --full --build $(VERIF)/full

top: top-sim

# every check once on a bad input, each test must fail
unit-fault:
	python3 tb/scripts/run_tests.py unit --build $(VERIF)/fault --fault

top-sim-fault:
	python3 tb/scripts/run_tests.py top --build $(VERIF)/fault --fault

top-full-fault:
	python3 tb/scripts/run_tests.py top --full --build $(VERIF)/fault --fault

# upset injection into triplicated registers and RAM words: the two runs
# that top-sim also holds, the larger campaign outside CI, and the runs with
# two copies flipped, which the comparison must catch
upset:
	python3 tb/upset/campaign.py --build $(BUILD)/upset

upset-full:
	python3 tb/upset/campaign.py --full --build $(BUILD)/upset-full

upset-fault:
	python3 tb/upset/campaign.py --fault --build $(BUILD)/upset-fault
