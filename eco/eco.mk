# ============================================================================
# eco.mk : version 1.1 as an ECO on version 1.0's final database
# ============================================================================

ECO_NAME    := extent_boundary
ECO_DIR     := eco/$(ECO_NAME)
ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_JSON    := $(ECO_DIR)/design.json
ECO_CONFIG  := signoff/sandpiper_vws_eco.toml
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))

.PHONY: eco-src eco-function

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The RTL and benches of version 1.0 stay as they are, so that make rebuilds
# its database. Version 1.1's sources are a patched copy.
$(ECO_BUILD)/stamps/src.sha: flow-force
	$(call flow_content_stamp,$(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES))

$(ECO_SRC)/.patched: $(ECO_BUILD)/stamps/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	touch $@

eco-src: $(ECO_SRC)/.patched

# Function group of the sign-off on version 1.1's RTL and benches
eco-function: eco-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/eco-function
