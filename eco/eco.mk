# ============================================================================
# eco.mk    release 1.1 functional ECO on the routed 1.0 die
# ============================================================================
#
# Included by the Makefile after the 1.0 stages. The ECO builds in a folder
# of its own, and its stages carry names of their own, so that nothing of
# it overwrites the 1.0 build that it starts from.

ECO_DIR         := eco
BUILD_ECO       ?= build/$(TOP)_eco
ECO_SRC         := $(BUILD_ECO)/src
ECO_PATCHES     := $(wildcard $(ECO_DIR)/rtl.patch $(ECO_DIR)/model.patch $(ECO_DIR)/tb.patch)
ECO_RTL_FILES    = $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/$(RTL_DIR)/%,$(RTL_FILES))

.PHONY: eco_src eco_synth

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen RTL, model and bench are copied into the build folder and
# patched there. design.json is rewritten to name the copies.
ECO_SRC_INPUTS  := $(RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.f) design.json $(ECO_PATCHES) \
                   $(ECO_DIR)/eco.mk

$(BUILD_ECO)/src.sum: FORCE
	$(call sum_inputs,$(ECO_SRC_INPUTS))

$(ECO_SRC)/design.json: $(BUILD_ECO)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(RTL_DIR) model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	sed -E 's#"((rtl|model|tb)/[^"]*)"#"$(ECO_SRC)/\1"#' design.json > $@

eco_src: $(ECO_SRC)/design.json
