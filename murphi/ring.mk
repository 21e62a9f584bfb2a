# ============================================================================
# ring.mk
# Build and run the ring protocol model
# ============================================================================

MODEL_DIR  := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_OUT  ?= $(MODEL_DIR)../build/ring/murphi
RUMUR      ?= rumur
CC         ?= cc
RUMUR_OPTS := --deadlock-detection stuck --threads 2
CFLAGS     := -O2 -mcx16

.PHONY: ring-model ring-model-contract

# Loss handover at the ring's read of the packet start (expected to pass)
ring-model: $(MODEL_OUT)/ring_protocol
	$(MODEL_OUT)/ring_protocol

# Loss rule as worded in the interface contract (expected to fail)
ring-model-contract: $(MODEL_OUT)/ring_contract
	$(MODEL_OUT)/ring_contract

$(MODEL_OUT)/ring_protocol.c: $(MODEL_DIR)ring_protocol.m
	mkdir -p $(MODEL_OUT)
	$(RUMUR) $(RUMUR_OPTS) $< -o $@

$(MODEL_OUT)/ring_contract.m: $(MODEL_DIR)ring_protocol.m
	mkdir -p $(MODEL_OUT)
	sed 's/^  LOSS_RULE : 1;/  LOSS_RULE : 0;/' $< > $@
	grep -q '^  LOSS_RULE : 0;' $@

$(MODEL_OUT)/ring_contract.c: $(MODEL_OUT)/ring_contract.m
	$(RUMUR) $(RUMUR_OPTS) $< -o $@

$(MODEL_OUT)/%: $(MODEL_OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread
