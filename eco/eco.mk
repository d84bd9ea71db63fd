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

.PHONY: eco_src eco_synth eco_edit eco_route eco_finish eco_gds eco eco_image

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen RTL, model and bench are copied into the build folder and
# patched there. design.json is rewritten to name the copies and to add the
# bench run of the fail mask.
ECO_SRC_INPUTS  := $(RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.f) design.json $(ECO_PATCHES) \
                   $(ECO_DIR)/eco.mk

$(BUILD_ECO)/src.sum: FORCE
	$(call sum_inputs,$(ECO_SRC_INPUTS))

$(ECO_SRC)/design.json: $(BUILD_ECO)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(RTL_DIR) model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	sed -E -e 's#"((rtl|model|tb)/[^"]*)"#"$(ECO_SRC)/\1"#' \
	  -e 's#^( *)"\+test=test_mode"$$#\1"+test=test_mode",\n\1"+test=fail_mask"#' design.json > $@
	grep -q '"+test=fail_mask"' $@

eco_src: $(ECO_SRC)/design.json

include $(ECO_DIR)/bench.mk

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# Its netlist is the reference for equivalence and gives each new register
# its data source and clock gate. It does not enter the layout.
ECO_SYNTH_INPUTS = $(ECO_SRC)/design.json $(SDC_ALL) tools/synth.tcl $(FLOW_COMMON)

$(BUILD_ECO)/synth.sum: $(ECO_SRC)/design.json FORCE
	$(call sum_inputs,$(ECO_SYNTH_INPUTS) $(ECO_RTL_FILES))

$(BUILD_ECO)/synth.v: $(BUILD_ECO)/synth.sum
	$(call run_stage,SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_INCLUDE="$(ECO_SRC)/$(RTL_DIR)" \
	  SYNTH_SDC=$(SDC_FUNC) SYNTH_DIR=$(BUILD_ECO) SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH),eco_synth,$(BUILD_ECO))

eco_synth: $(BUILD_ECO)/synth.v

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The 1.0 die that make rebuilt must be the released one, or the ECO stops
# here.
ECO_START_SUM   := $(shell sed -n 's/^set release_def_sha256 *//p' $(ECO_DIR)/settings.tcl)

.PHONY: eco_start

eco_start: $(BUILD)/final.odb
	@test -n "$(ECO_START_SUM)"
	@sum=$$(sha256sum $(BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(ECO_START_SUM)" ]; then \
	  echo "ECO START FAIL: $(BUILD)/final.def has sha256 $$sum, release 1.0 has $(ECO_START_SUM)"; \
	  exit 1; \
	fi; \
	echo "ECO START PASS: $(BUILD)/final.def is the release 1.0 layout (sha256 $$sum)"

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# eco_edit patches the netlist, places the new cells and the spares, and
# puts the new flops into the chains; eco_route repairs with buffers and
# routes the changed nets; eco_finish writes the final database, DEF and
# parasitics; eco_gds streams and fills the GDS as 1.0 does.
ECO_COMMON       = $(FLOW_COMMON) $(ECO_DIR)/settings.tcl
ECO_ENV          = FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(ECO_DIR) ECO_BUILD=$(BUILD_ECO) STAGE_DIR=$(BUILD_ECO) \
                   SDC_FILES=$(SDC_FUNC)

ECO_EDIT_INPUTS  = $(BUILD)/final.odb $(BUILD_ECO)/synth.v $(BUILD)/scan_chains.tcl \
                   $(BUILD)/reports/scan_chains.txt $(SDC_ALL) $(ECO_COMMON) $(ECO_DIR)/edit.tcl
ECO_ROUTE_INPUTS = $(BUILD_ECO)/edit.odb $(SDC_ALL) $(ECO_COMMON) $(ECO_DIR)/route.tcl
ECO_FINAL_INPUTS = $(BUILD_ECO)/route.odb $(SDC_ALL) $(ECO_COMMON) \
                   $(addprefix $(FLOW_DIR)/,finish.tcl report_clock.tcl report_timing.tcl)
ECO_GDS_INPUTS   = $(BUILD_ECO)/final.def $(BUILD)/sealring.gds $(FLOW_DIR)/settings.tcl \
                   $(addprefix $(FLOW_DIR)/,stream.py fill.py)

$(BUILD_ECO)/edit.sum: $(BUILD_ECO)/synth.v eco_start FORCE
	$(call sum_inputs,$(ECO_EDIT_INPUTS))
$(BUILD_ECO)/route.sum: $(BUILD_ECO)/edit.odb FORCE
	$(call sum_inputs,$(ECO_ROUTE_INPUTS))
$(BUILD_ECO)/final.sum: $(BUILD_ECO)/route.odb FORCE
	$(call sum_inputs,$(ECO_FINAL_INPUTS))
# The ECO's GDS takes the seal ring that the 1.0 GDS step draws.
$(BUILD_ECO)/gds.sum: $(BUILD_ECO)/final.odb $(BUILD)/final.gds FORCE
	$(call sum_inputs,$(ECO_GDS_INPUTS))

eco_stage = $(call run_stage,$(1),$(2),$(BUILD_ECO))

$(BUILD_ECO)/edit.odb: $(BUILD_ECO)/edit.sum
	$(call eco_stage,$(ECO_ENV) DESIGN_IN=$(BUILD)/final.odb ECO_SYNTH=$(BUILD_ECO)/synth.v \
	  CHAIN_LIST=$(BUILD)/scan_chains.tcl CHAIN_REPORT=$(BUILD)/reports/scan_chains.txt \
	  $(PNR) $(ECO_DIR)/edit.tcl,eco_edit)

$(BUILD_ECO)/route.odb: $(BUILD_ECO)/route.sum
	$(call eco_stage,$(ECO_ENV) DESIGN_IN=$(BUILD_ECO)/edit.odb \
	  $(PNR) $(ECO_DIR)/route.tcl,eco_route)

$(BUILD_ECO)/final.odb: $(BUILD_ECO)/final.sum
	$(call eco_stage,$(ECO_ENV) DESIGN_IN=$(BUILD_ECO)/route.odb \
	  $(PNR) $(FLOW_DIR)/finish.tcl,eco_finish)

$(BUILD_ECO)/final.gds: $(BUILD_ECO)/gds.sum
	$(call eco_stage,$(KLAYOUT) -zz -r $(FLOW_DIR)/stream.py -rd design=$(BUILD_ECO)/final.def \
	  -rd seal=$(BUILD)/sealring.gds -rd out=$(BUILD_ECO)/stream.gds,eco_stream)
	$(call eco_stage,$(KLAYOUT) -zz -r $(FLOW_DIR)/fill.py -rd settings=$(FLOW_DIR)/settings.tcl \
	  -rd gds=$(BUILD_ECO)/stream.gds -rd out=$@,eco_fill)

eco_edit: $(BUILD_ECO)/edit.odb
eco_route: $(BUILD_ECO)/route.odb
eco_finish: $(BUILD_ECO)/final.odb
eco_gds: $(BUILD_ECO)/final.gds
eco: eco_gds $(RUNS)/$(TOP)_eco.png

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The patch is drawn as one box and each spare cluster as a cross; the
# markers are drawn only with the viewer's window, which runs off screen.
$(RUNS)/$(TOP)_eco.png: $(BUILD_ECO)/final.odb $(ECO_DIR)/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD_ECO)/final.def IMAGE_PATCH=$(BUILD_ECO)/patch_cells.txt \
	  IMAGE_MARKERS=$(BUILD_ECO)/reports/eco_markers.rpt IMAGE_PNG=$@ \
	  $(VIEWER) -gui -no_init -exit $(ECO_DIR)/image.tcl > $(BUILD_ECO)/logs/image_eco.log 2>&1

eco_image: $(RUNS)/$(TOP)_eco.png
