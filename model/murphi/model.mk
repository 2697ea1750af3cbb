# ============================================================================
# model.mk : build and run the Murphi protocol models
# ============================================================================

MODEL_GOAL    := $(.DEFAULT_GOAL)
MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := vws_messages vws_pipeline
MODEL_THREADS := 4
MODEL_LIMIT   := 300

MODEL_RUMUR   := rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off
MODEL_CC      := gcc
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16

.PHONY: model model-faults
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run fails on an error, a liveness failure, a crash or the time limit.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log | tail -1); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "MODEL $$name PASS $$states $${seconds}s"; \
	  else \
	    echo "MODEL $$name FAIL exit $$code $${seconds}s, see $(MODEL_BUILD)/$$name.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Seeded faults
# ----------------------------------------------------------------------------

# Every fault in seeded_faults.txt must make its model fail.
model-faults:
	MODEL_RUMUR="$(MODEL_RUMUR)" MODEL_CC="$(MODEL_CC)" MODEL_CFLAGS="$(MODEL_CFLAGS)" \
	MODEL_LIMIT=$(MODEL_LIMIT) sh $(MODEL_SOURCE)/seeded_faults.sh $(MODEL_SOURCE) $(MODEL_BUILD)/faults

# Including this file leaves the default goal of the including Makefile as it was.
.DEFAULT_GOAL := $(MODEL_GOAL)
