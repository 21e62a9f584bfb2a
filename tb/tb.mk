# ============================================================================
# tb.mk
# Unit and top-level testbench targets
# ============================================================================

BUILD ?= build
VERIF ?= $(BUILD)/verif

.PHONY: unit top top-sim unit-fault top-sim-fault

# unit testbenches against the model's token vectors and directed hazards
unit:
	python3 tb/scripts/run_tests.py unit --build $(VERIF)

# top-level runs through the pin models, with line coverage
top-sim:
	python3 tb/scripts/run_tests.py top --build $(VERIF)

top: top-sim

# every check once on a bad input, each test must fail
unit-fault:
	python3 tb/scripts/run_tests.py unit --build $(VERIF)/fault --fault

top-sim-fault:
	python3 tb/scripts/run_tests.py top --build $(VERIF)/fault --fault
