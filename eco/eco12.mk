# ============================================================================
# eco12.mk    release 1.2 metal-only ECO on the routed 1.1 die
# ============================================================================
#
# Included by the Makefile after eco.mk. Release 1.2 builds in a folder of
# its own, from the 1.1 patched sources and the routed 1.1 die, and its
# stages carry names of their own, so that the 1.0 and 1.1 builds that it
# starts from stay as make rebuilt them.

BUILD_ECO12     ?= build/$(TOP)_eco12
ECO12_SRC       := $(BUILD_ECO12)/src
ECO12_PATCHES   := $(wildcard $(ECO_DIR)/rtl_1_2.patch $(ECO_DIR)/model_1_2.patch $(ECO_DIR)/tb_1_2.patch)
ECO12_RTL_FILES  = $(patsubst $(RTL_DIR)/%,$(ECO12_SRC)/$(RTL_DIR)/%,$(RTL_FILES))

.PHONY: eco12_src

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The 1.1 patched RTL, model and bench are copied and patched again.
# design.json is rewritten to name the copies and to add the bench run of
# fail_on_error.
ECO12_SRC_INPUTS := $(ECO_SRC_INPUTS) $(ECO12_PATCHES) $(ECO_DIR)/eco12.mk

$(BUILD_ECO12)/src.sum: $(ECO_SRC)/design.json FORCE
	$(call sum_inputs,$(ECO12_SRC_INPUTS))

$(ECO12_SRC)/design.json: $(BUILD_ECO12)/src.sum
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)
	cp -r $(ECO_SRC)/$(RTL_DIR) $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO12_SRC)/
	for patch in $(ECO12_PATCHES); do patch -s -p1 -d $(ECO12_SRC) < $$patch; done
	sed -E -e 's#"$(ECO_SRC)/#"$(ECO12_SRC)/#' \
	  -e 's#^( *)"\+test=fail_mask"$$#\1"+test=fail_mask",\n\1"+test=fail_on_error"#' $(ECO_SRC)/design.json > $@
	grep -q '"+test=fail_on_error"' $@
	! grep -q '"$(ECO_SRC)/' $@

eco12_src: $(ECO12_SRC)/design.json
