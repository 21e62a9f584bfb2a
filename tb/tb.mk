# ============================================================================
# tb.mk
# Unit and top-level testbench targets
# ============================================================================

BUILD ?= build
VERIF ?= $(BUILD)/verif

.PHONY: unit top top-sim top-full unit-fault top-sim-fault top-full-fault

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
