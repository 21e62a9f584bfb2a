# ============================================================================
# filt.mk
# Filter pipeline model runs
# ============================================================================

FILT_MODEL := murphi/filt_pipeline.m
FILT_OUT   := $(BUILD)/filt-model
RUMUR_RUN  := rumur --threads 2

.PHONY: filt-model filt-model-neg

# ----------------------------------------------------------------------------
# Model runs, each must end inside five minutes
# ----------------------------------------------------------------------------
# base: two ticks, sweeps and JOIN clears
# upset: one tick, one outstanding SEC or DED upset at a time, no JOIN
filt-model: $(FILT_MODEL)
	mkdir -p $(FILT_OUT)
	cp $(FILT_MODEL) $(FILT_OUT)/base.m
	sed -e 's/^  UPSETS      : false;/  UPSETS      : true;/' \
	    -e 's/^  JOINS       : true;/  JOINS       : false;/' \
	    -e 's/^  NTICK   : 2;/  NTICK   : 1;/' \
	    $(FILT_MODEL) > $(FILT_OUT)/upset.m
	grep -q '^  UPSETS      : true;' $(FILT_OUT)/upset.m
	grep -q '^  NTICK   : 1;' $(FILT_OUT)/upset.m
	for run in base upset; do \
	    $(RUMUR_RUN) $(FILT_OUT)/$$run.m -o $(FILT_OUT)/$$run.c && \
	    cc -O2 -mcx16 -o $(FILT_OUT)/$$run $(FILT_OUT)/$$run.c -lpthread && \
	    timeout 300 $(FILT_OUT)/$$run > $(FILT_OUT)/$$run.log 2>&1; \
	    status=$$?; tail -n 6 $(FILT_OUT)/$$run.log; \
	    grep -q 'No error found' $(FILT_OUT)/$$run.log || exit 1; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# ----------------------------------------------------------------------------
# Each design switch turned off must give a counterexample
# ----------------------------------------------------------------------------
filt-model-neg: $(FILT_MODEL)
	mkdir -p $(FILT_OUT)
	sed 's/^  BYPASS      : true;/  BYPASS      : false;/' $(FILT_MODEL) > $(FILT_OUT)/no_bypass.m
	sed 's/^  FORWARD     : true;/  FORWARD     : false;/' $(FILT_MODEL) > $(FILT_OUT)/no_forward.m
	sed 's/^  YOUNG_WINS  : true;/  YOUNG_WINS  : false;/' $(FILT_MODEL) > $(FILT_OUT)/old_wins.m
	sed 's/^  FLIGHT      : DEPTH;/  FLIGHT      : DEPTH - 1;/' $(FILT_MODEL) > $(FILT_OUT)/short_flight.m
	sed -e 's/^  SUPPRESS    : true;/  SUPPRESS    : false;/' \
	    -e 's/^  UPSETS      : false;/  UPSETS      : true;/' \
	    -e 's/^  JOINS       : true;/  JOINS       : false;/' \
	    -e 's/^  NTICK   : 2;/  NTICK   : 1;/' \
	    $(FILT_MODEL) > $(FILT_OUT)/no_suppress.m
	for run in no_bypass no_forward old_wins short_flight no_suppress; do \
	    $(RUMUR_RUN) $(FILT_OUT)/$$run.m -o $(FILT_OUT)/$$run.c && \
	    cc -O2 -mcx16 -o $(FILT_OUT)/$$run $(FILT_OUT)/$$run.c -lpthread || exit 1; \
	    if timeout 300 $(FILT_OUT)/$$run > $(FILT_OUT)/$$run.log 2>&1; then \
	        echo "$$run: no counterexample"; exit 1; \
	    fi; \
	    grep -q 'error trace for the error' $(FILT_OUT)/$$run.log || exit 1; \
	    echo "$$run: $$(grep -m1 -A2 'error trace for the error' $(FILT_OUT)/$$run.log | tail -n 1)"; \
	done
