# ============================================================================
# model.mk
# Murphi models of ordering, credits and tags
# ============================================================================

# Included by the top Makefile, or run alone from the repository root:
#   make -f model/model.mk model

MODEL_SRC     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  ?= -O2 -mcx16

MODEL_NAMES := htt_messages htt_pick

# The message model ends in a loop of its own, so any state without a step is a
# deadlock. The pick model always has a clock step and checks deadlock through
# its liveness property instead.
DEADLOCK_htt_messages := stuck
DEADLOCK_htt_pick     := off

# Rules as the specification wrote them, each with the property that fails.
MODEL_FAULTS := messages_age pick_age pick_wait pick_mask

FAULT_messages_age := htt_messages AGE_COLUMN_CLEAR     age bits follow arrival order
FAULT_pick_age     := htt_pick     AGE_COLUMN_CLEAR     age bits follow arrival order
FAULT_pick_wait    := htt_pick     WAIT_SKIPS_DEPARTING wait bits match the posted entries still ahead
FAULT_pick_mask    := htt_pick     MASK_AFTER_CONSUME   pick without a credit

.PHONY: model model-faults model-tools $(MODEL_NAMES:%=model-%) $(MODEL_FAULTS:%=fault-%)

model: $(MODEL_NAMES:%=model-%)

model-faults: $(MODEL_FAULTS:%=fault-%)

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# ----------------------------------------------------------------------------
# Checks that must pass
# ----------------------------------------------------------------------------

$(MODEL_NAMES:%=model-%): model-%: $(MODEL_SRC)/%.m | model-tools
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK_$*) \
	    --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	echo "model: $* $$(grep -h -o '[0-9]* states, .* rules fired in [0-9]*s' $(MODEL_BUILD)/$*.log)"; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    grep -h -A3 "error trace for" $(MODEL_BUILD)/$*.log; \
	    echo "model: $* failed, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Counterexamples that must still be found
# ----------------------------------------------------------------------------

model_fault_model    = $(word 1,$(FAULT_$*))
model_fault_rule     = $(word 2,$(FAULT_$*))
model_fault_property = $(wordlist 3,99,$(FAULT_$*))

$(MODEL_FAULTS:%=fault-%): fault-%: | model-tools
	sed 's/^\( *$(model_fault_rule) *:\) true;/\1 false;/' $(MODEL_SRC)/$(model_fault_model).m > $(MODEL_BUILD)/$*.m
	@grep -q "$(model_fault_rule) *: false;" $(MODEL_BUILD)/$*.m || { echo "model: $(model_fault_rule) not found"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK_$(model_fault_model)) \
	    --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] \
	   || ! grep -q "$(model_fault_property)" $(MODEL_BUILD)/$*.log; then \
	    echo "model: $* did not fail on \"$(model_fault_property)\""; exit 1; \
	fi; \
	echo "model: $* fails on \"$(model_fault_property)\", trace in $(MODEL_BUILD)/$*.log"
