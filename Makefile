# ============================================================================
# Makefile    build stages of the Ixworth-SEQ die
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk

TOP         ?= ixworth_seq
BUILD       ?= build/$(TOP)
RTL_DIR     ?= rtl
RTL_FILES   ?= $(filter %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)) \
               $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_FUNC    ?= constraints/func.sdc
SDC_BIST    ?= constraints/bist.sdc
SDC_ALL     := $(sort $(wildcard $(dir $(SDC_FUNC))*.sdc))
FLOW_DIR    ?= flow
RUNS        := runs

PDK_ROOT    ?= /opt/pdk
FLOW_HOME   ?= /opt/orfs/flow
VIEWER      ?= openroad -threads 4

export TOP PDK_ROOT FLOW_HOME FLOW_DIR PNR_HOOK PLACER_OPTIONS
export STAGE_DIR := $(BUILD)

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates:
# each stage keeps the sums of its inputs, and its results depend on that
# file, which is rewritten only when a sum differs.
define sum_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$SECONDS; \
	$(1) > $(BUILD)/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/logs/$(2).log; exit 1; }; \
	echo "$(2): $$((SECONDS - start)) s" | tee -a $(BUILD)/logs/runtime.txt
endef

FORCE:
.PHONY: FORCE all synth floorplan global place image check ci clean

FLOW_COMMON := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/load.tcl tools/tools.mk $(PNR_HOOK)

SYNTH_INPUTS     := $(RTL_FILES) $(SDC_ALL) tools/synth.tcl $(FLOW_COMMON) \
                    $(addprefix $(FLOW_DIR)/,netlist.tcl report_gating.tcl)
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(SDC_ALL) $(FLOW_COMMON) \
                    $(addprefix $(FLOW_DIR)/,floorplan.tcl pads.tcl macros.tcl \
                      scan_swap.tcl guides.tcl pdn.tcl)
GLOBAL_INPUTS    := $(BUILD)/floorplan.odb $(SDC_ALL) $(FLOW_COMMON) \
                    $(addprefix $(FLOW_DIR)/,global.tcl scan_stitch.tcl)
PLACE_INPUTS     := $(BUILD)/global.odb $(SDC_ALL) $(FLOW_COMMON) \
                    $(addprefix $(FLOW_DIR)/,place.tcl report_place.tcl report_mode.tcl)

$(BUILD)/synth.sum: FORCE
	$(call sum_inputs,$(SYNTH_INPUTS))
$(BUILD)/floorplan.sum: $(BUILD)/synth.v FORCE
	$(call sum_inputs,$(FLOORPLAN_INPUTS))
$(BUILD)/global.sum: $(BUILD)/floorplan.odb FORCE
	$(call sum_inputs,$(GLOBAL_INPUTS))
$(BUILD)/place.sum: $(BUILD)/global.odb FORCE
	$(call sum_inputs,$(PLACE_INPUTS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
global: $(BUILD)/global.odb
place: $(BUILD)/place.odb

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(call run_stage,SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDE="$(RTL_DIR)" \
	  SYNTH_SDC=$(SDC_FUNC) SYNTH_DIR=$(BUILD) SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH),synth)
	$(call run_stage,DESIGN_IN=$@ SDC_FILES=$(SDC_FUNC) \
	  $(PNR) $(FLOW_DIR)/netlist.tcl,netlist)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(call run_stage,DESIGN_IN=$(BUILD)/synth.v SDC_FILES=$(SDC_FUNC) \
	  $(PNR) $(FLOW_DIR)/floorplan.tcl,floorplan)

$(BUILD)/global.odb: $(BUILD)/global.sum
	$(call run_stage,DESIGN_IN=$(BUILD)/floorplan.odb SDC_FILES=$(SDC_FUNC) \
	  $(PNR) $(FLOW_DIR)/global.tcl,global)

$(BUILD)/place.odb: $(BUILD)/place.sum
	$(call run_stage,DESIGN_IN=$(BUILD)/global.odb SDC_FILES=$(SDC_FUNC) \
	  $(PNR) $(FLOW_DIR)/place.tcl,place)
	@if [ -f $(SDC_BIST) ]; then \
	  DESIGN_IN=$(BUILD)/place.odb SDC_FILES=$(SDC_BIST) REPORT_MODE=bist \
	  $(PNR) $(FLOW_DIR)/report_mode.tcl > $(BUILD)/logs/place_bist.log 2>&1; fi

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

image: $(RUNS)/$(TOP)_place.png

$(RUNS)/$(TOP)_place.png: $(BUILD)/place.odb $(FLOW_DIR)/image.tcl
	@mkdir -p $(RUNS)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/place.def IMAGE_PNG=$@ \
	  $(VIEWER) -no_init -exit $(FLOW_DIR)/image.tcl > $(BUILD)/logs/image.log 2>&1

check: $(BUILD)/place.odb
	CHECK_DEF=$(BUILD)/place.def $(VIEWER) -no_init -exit scripts/check_floorplan.tcl

# The flow through global placement, held to the floorplan and scan targets
# and to its constraints.
ci: $(BUILD)/global.odb
	CHECK_DEF=$(BUILD)/global.def $(VIEWER) -no_init -exit scripts/check_floorplan.tcl
	DESIGN_IN=$(BUILD)/global.odb SDC_FILES=$(SDC_FUNC) \
	  $(PNR) scripts/check_constraints.tcl

clean:
	rm -rf $(BUILD)
