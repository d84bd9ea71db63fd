# ============================================================================
# straps.mk    releases 1.3, 2.1 and 3.1: a strap from every core supply pad
#              to the core ring, as a metal-only change on each shipped die
# ============================================================================
#
# Included by the Makefile after part_1k.mk. Each release edits the routed
# die of the one before it, in a build folder of its own: 1.3 the 87.5 MHz
# die of 1.2, 2.1 the 100 MHz die of 2.0, 3.1 the 1024-line part of 3.0.
# One set of stages serves all three: each part's target runs the Makefile
# again with that part's variables (its build, constraints, settings chain
# and SRAMs, as its release built it) and the STRAPS_* variables below.
#
#   straps_start   the released die that make rebuilt, checked by its sum
#   edit           eco/strap_edit.tcl draws the straps and vias
#   route          the signal nets that cross a strap, routed with every
#                  other net held (eco/metal_route.tcl, metal_splice.tcl);
#                  with none, the edit's database goes on as it is
#   finish         flow/finish.tcl: checks, final database, DEF, parasitics
#   gds            streamed and filled with the part's whole settings chain

BUILD_ECO13 ?= build/$(TOP)_eco13
BUILD_ECO21 ?= build/$(TOP)_eco21
BUILD_ECO31 ?= build/$(TOP)_eco31

SIGNOFF_ECO13 := signoff/$(TOP)_eco13.toml
SIGNOFF_ECO21 := signoff/$(TOP)_eco21.toml
SIGNOFF_ECO31 := signoff/$(TOP)_eco31.toml

# Full sums of the released final DEFs, from clean rebuilds whose DEFs match
# the 12 digits in the release records.
RELEASE_1_2_SUM := 92f16df3035ac714defeec0c88d94e59fb0675971150588b17a1705aa6ebe2a2
RELEASE_2_0_SUM := 8455ed28b4b78140375f770732d5a2507c763a1a4dd3cb2f75d83dc7ad088d92
RELEASE_3_0_SUM := 5fee91f76577a7e1e2ca356a298f537d9d930192581133f16f04813a9183ac88

# Each part's variables: its release's own, then the strap build
STRAPS_1_3_VARS := STRAPS_RELEASE=1.3 STRAPS_START=$(BUILD_ECO12) STRAPS_BUILD=$(BUILD_ECO13) \
                   STRAPS_SUM=$(RELEASE_1_2_SUM) \
                   CHECK_BUILD=$(BUILD_ECO13) CHECK_OUT=build/eco13 CHECK_RTL='$$(ECO12_RTL_FILES)' \
                   CHECK_CONFIG=$(SIGNOFF_ECO13) RESET_NETLIST=build/eco13/scan/netlist.v \
                   FILL_REF=$(BUILD_ECO12)/final.gds
STRAPS_2_1_VARS := $(GRADE_100_VARS) STRAPS_RELEASE=2.1 STRAPS_START=$(BUILD_100) STRAPS_BUILD=$(BUILD_ECO21) \
                   STRAPS_SUM=$(RELEASE_2_0_SUM) \
                   CHECK_BUILD=$(BUILD_ECO21) CHECK_OUT=build/eco21 CHECK_CONFIG=$(SIGNOFF_ECO21) \
                   SIGNOFF_CONFIG=$(SIGNOFF_ECO21) FILL_REF=$(BUILD_100)/final.gds
STRAPS_3_1_VARS := $(PART_1K_VARS) STRAPS_RELEASE=3.1 STRAPS_START=$(BUILD_1K) STRAPS_BUILD=$(BUILD_ECO31) \
                   STRAPS_SUM=$(RELEASE_3_0_SUM) \
                   CHECK_BUILD=$(BUILD_ECO31) CHECK_OUT=build/eco31 CHECK_CONFIG=$(SIGNOFF_ECO31) \
                   SIGNOFF_CONFIG=$(SIGNOFF_ECO31) FILL_REF=$(BUILD_1K)/final.gds

straps_1_3_make = $(MAKE) --no-print-directory $(STRAPS_1_3_VARS)
straps_2_1_make = $(MAKE) --no-print-directory $(STRAPS_2_1_VARS)
straps_3_1_make = $(MAKE) --no-print-directory $(STRAPS_3_1_VARS)

# ----------------------------------------------------------------------------
# Targets of each part
# ----------------------------------------------------------------------------

.PHONY: straps_1_3 straps_2_1 straps_3_1 straps_checks_1_3 straps_checks_2_1 straps_checks_3_1 \
        signoff_1_3 signoff_2_1 signoff_3_1 drc_extra_eco13 drc_extra_eco21 drc_extra_eco31

# The released die is built first by its own target, then edited.
straps_1_3: eco12
	$(straps_1_3_make) straps_die
straps_2_1: grade_100
	$(straps_2_1_make) straps_die
straps_3_1: part_1k
	$(straps_3_1_make) straps_die

# One project check on an edited die, as make straps_1_3_check_NAME
straps_1_3_check_%:
	$(straps_1_3_make) $*
straps_2_1_check_%:
	$(straps_2_1_make) $*
straps_3_1_check_%:
	$(straps_3_1_make) $*

# Every project check on each edited die: those of its release, and the
# source and fill checks of this change.
STRAPS_CHECKS = $(PROJECT_CHECKS) supply_sources fill_compare

straps_checks_1_3: straps_1_3
	status=0; \
	$(straps_1_3_make) -j1 -k $(STRAPS_CHECKS) || status=1; \
	$(straps_1_3_make) gating_share GATING_NETLIST=build/eco13/scan/netlist.v || status=1; \
	$(straps_1_3_make) bench_probes_netlist PROBE_NETLIST=build/eco13/scan/netlist.v || status=1; \
	exit $$status

straps_checks_2_1: straps_2_1
	status=0; \
	$(straps_2_1_make) -j1 -k $(STRAPS_CHECKS) || status=1; \
	$(straps_2_1_make) gating_share GATING_NETLIST=build/eco21/scan/netlist.v || status=1; \
	$(straps_2_1_make) bench_probes_netlist PROBE_NETLIST=build/eco21/scan/netlist.v || status=1; \
	$(straps_2_1_make) scan_in_proof || status=1; \
	exit $$status

straps_checks_3_1: straps_3_1
	status=0; \
	$(straps_3_1_make) -j1 -k $(STRAPS_CHECKS) || status=1; \
	$(straps_3_1_make) gating_share GATING_NETLIST=build/eco31/scan/netlist.v || status=1; \
	$(straps_3_1_make) bench_probes_netlist PROBE_NETLIST=build/eco31/scan/netlist.v || status=1; \
	$(straps_3_1_make) scan_in_proof || status=1; \
	exit $$status

# Each part's sign-off and its project checks
signoff_1_3: straps_1_3
	status=0; \
	signoff run $(SIGNOFF_ECO13) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco13 || status=1; \
	$(MAKE) --no-print-directory straps_checks_1_3 || status=1; \
	exit $$status

signoff_2_1: straps_2_1
	status=0; \
	signoff run $(SIGNOFF_ECO21) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco21 || status=1; \
	$(MAKE) --no-print-directory straps_checks_2_1 || status=1; \
	exit $$status

signoff_3_1: straps_3_1
	status=0; \
	signoff run $(SIGNOFF_ECO31) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco31 || status=1; \
	$(MAKE) --no-print-directory straps_checks_3_1 || status=1; \
	exit $$status

# The 1.3 start check given the 2.0 sum must stop on the 1.2 die.
.PHONY: straps_start_bad

straps_start_bad: eco12
	@mkdir -p build/eco13
	! $(straps_1_3_make) straps_start STRAPS_SUM=$(RELEASE_2_0_SUM) > build/eco13/straps_start_bad.log 2>&1
	grep "^STRAPS 1.3 START FAIL: $(BUILD_ECO12)/final.def has sha256 $(RELEASE_1_2_SUM), expected $(RELEASE_2_0_SUM)$$" \
	  build/eco13/straps_start_bad.log

# The static drop of the released 1.2 and 2.0 dies with the four side pads
# alone as sources, which bounds it, beside that of their ten configured
# sources (scripts/side_pads), for comparison with 1.3 and 2.1
.PHONY: side_pads_ir_1_2 side_pads_ir_2_0 side_pads_bad_1_2

side_pads_ir_1_2: eco12
	$(MAKE) --no-print-directory side_pads_ir $(ECO12_CHECK_VARS)
side_pads_ir_2_0: grade_100
	$(grade_100_make) side_pads_ir
side_pads_bad_1_2: side_pads_ir_1_2
	$(MAKE) --no-print-directory side_pads_bad $(ECO12_CHECK_VARS)

# The kit's extra DRC rules on each edited die, in a run of their own
drc_extra_eco13: straps_1_3
	$(straps_1_3_make) drc_extra
drc_extra_eco21: straps_2_1
	$(straps_2_1_make) drc_extra
drc_extra_eco31: straps_3_1
	$(straps_3_1_make) drc_extra

# ----------------------------------------------------------------------------
# Stages, run with one part's variables
# ----------------------------------------------------------------------------

STRAPS_BUILD   ?=
STRAPS_START   ?=
STRAPS_SUM     ?=
STRAPS_RELEASE ?=

.PHONY: straps_start straps_die

ifneq ($(STRAPS_BUILD),)

# The die that make rebuilt must be the released one, or the change stops
# here. The DEF is compared, since the streamed GDS differs from run to run.
# A part laid out anew (flow/relayout.mk) starts from the die that the same
# build has just routed, and STRAPS_SUM is new there.
straps_start: $(STRAPS_START)/final.def
	@test -n "$(STRAPS_SUM)"
	@sum=$$(sha256sum $(STRAPS_START)/final.def | cut -d' ' -f1); \
	if [ "$(STRAPS_SUM)" = new ]; then \
	  echo "STRAPS $(STRAPS_RELEASE) START: $(STRAPS_START)/final.def laid out by this build (sha256 $$sum)"; \
	  exit 0; \
	fi; \
	if [ "$$sum" != "$(STRAPS_SUM)" ]; then \
	  echo "STRAPS $(STRAPS_RELEASE) START FAIL: $(STRAPS_START)/final.def has sha256 $$sum, expected $(STRAPS_SUM)"; \
	  exit 1; \
	fi; \
	echo "STRAPS $(STRAPS_RELEASE) START PASS: $(STRAPS_START)/final.def is the released layout (sha256 $$sum)"

# Files of the released die that the project checks read beside the layout
STRAPS_CARRIED := scan_chains.tcl registers.tsv reports/scan_chains.txt reports/spares.txt

STRAPS_ENV          = ECO_DIR=$(ECO_DIR) ECO_BUILD=$(STRAPS_BUILD) STAGE_DIR=$(STRAPS_BUILD) SDC_FILES=$(SDC_FUNC)
STRAPS_EDIT_INPUTS  = $(STRAPS_START)/final.odb $(ECO_DIR)/strap_edit.tcl $(ECO_DIR)/strap_settings.tcl \
                      tools/tools.mk
STRAPS_ROUTE_INPUTS = $(STRAPS_BUILD)/straps.odb $(STRAPS_BUILD)/changed_nets.txt $(FLOW_DIR)/settings.tcl \
                      $(ECO_DIR)/metal_settings.tcl $(ECO_DIR)/metal_views.tcl $(ECO_DIR)/metal_route.tcl \
                      $(ECO_DIR)/metal_splice.tcl
STRAPS_FINAL_INPUTS = $(STRAPS_BUILD)/route.odb $(SDC_ALL) $(FLOW_COMMON) \
                      $(addprefix $(FLOW_DIR)/,finish.tcl report_clock.tcl report_timing.tcl)
STRAPS_GDS_INPUTS   = $(STRAPS_BUILD)/final.def $(BUILD)/sealring.gds $(FLOW_DIR)/settings.tcl $(FLOW_GRADE) \
                      $(addprefix $(FLOW_DIR)/,stream.py fill.py)

$(STRAPS_BUILD)/edit.sum: straps_start FORCE
	$(call sum_inputs,$(STRAPS_EDIT_INPUTS))
$(STRAPS_BUILD)/route.sum: $(STRAPS_BUILD)/straps.odb FORCE
	$(call sum_inputs,$(STRAPS_ROUTE_INPUTS))
$(STRAPS_BUILD)/final.sum: $(STRAPS_BUILD)/route.odb FORCE
	$(call sum_inputs,$(STRAPS_FINAL_INPUTS))
$(STRAPS_BUILD)/gds.sum: $(STRAPS_BUILD)/final.odb $(BUILD)/final.gds FORCE
	$(call sum_inputs,$(STRAPS_GDS_INPUTS))

straps_stage = $(call run_stage,$(1),$(2),$(STRAPS_BUILD))

$(STRAPS_BUILD)/straps.odb: $(STRAPS_BUILD)/edit.sum
	$(call straps_stage,$(STRAPS_ENV) DESIGN_IN=$(STRAPS_START)/final.odb $(PNR) $(ECO_DIR)/strap_edit.tcl,straps_edit)
	for file in $(STRAPS_CARRIED); do \
	  if [ -f $(STRAPS_START)/$$file ]; then cp $(STRAPS_START)/$$file $(STRAPS_BUILD)/$$file; fi; \
	done

$(STRAPS_BUILD)/edit.def $(STRAPS_BUILD)/changed_nets.txt $(STRAPS_BUILD)/marks.txt: $(STRAPS_BUILD)/straps.odb

# Only the crossed nets are routed, in a session read from the edit's DEF
# with every other net held; no die has had one so far.
$(STRAPS_BUILD)/route.odb: $(STRAPS_BUILD)/route.sum
	@if [ -s $(STRAPS_BUILD)/changed_nets.txt ]; then \
	  echo "straps route: $$(wc -l < $(STRAPS_BUILD)/changed_nets.txt) crossed nets to route"; \
	else \
	  echo "straps route: no signal net crosses a strap; the edit's database goes on"; \
	fi
	if [ -s $(STRAPS_BUILD)/changed_nets.txt ]; then \
	  $(STRAPS_ENV) $(PNR) $(ECO_DIR)/metal_route.tcl > $(STRAPS_BUILD)/logs/straps_route.log 2>&1 \
	    || { tail -30 $(STRAPS_BUILD)/logs/straps_route.log; exit 1; }; \
	  $(STRAPS_ENV) $(PNR) $(ECO_DIR)/metal_splice.tcl > $(STRAPS_BUILD)/logs/straps_splice.log 2>&1 \
	    || { tail -30 $(STRAPS_BUILD)/logs/straps_splice.log; exit 1; }; \
	else \
	  cp $(STRAPS_BUILD)/straps.odb $@; \
	fi

$(STRAPS_BUILD)/final.odb: $(STRAPS_BUILD)/final.sum
	$(call straps_stage,$(STRAPS_ENV) DESIGN_IN=$(STRAPS_BUILD)/route.odb \
	  $(PNR) $(FLOW_DIR)/finish.tcl,straps_finish)

$(STRAPS_BUILD)/final.def $(STRAPS_BUILD)/final.spef: $(STRAPS_BUILD)/final.odb

$(STRAPS_BUILD)/final.gds: $(STRAPS_BUILD)/gds.sum
	$(call straps_stage,$(KLAYOUT) -zz -r $(FLOW_DIR)/stream.py -rd design=$(STRAPS_BUILD)/final.def \
	  -rd seal=$(BUILD)/sealring.gds -rd out=$(STRAPS_BUILD)/stream.gds,straps_stream)
	$(call straps_stage,$(KLAYOUT) -zz -r $(FLOW_DIR)/fill.py -rd settings='$(FLOW_DIR)/settings.tcl $(FLOW_GRADE)' \
	  -rd gds=$(STRAPS_BUILD)/stream.gds -rd out=$@,straps_fill)

straps_die: $(STRAPS_BUILD)/final.gds

endif

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# A close-up of the south VSS and VDD straps of u_pad_vss_2 and u_pad_vdd_2
# on the 1.3 die, drawn with the viewer's window, which runs off screen.
.PHONY: straps_image

straps_image: straps_1_3
	QT_QPA_PLATFORM=offscreen ECO_DIR=$(ECO_DIR) IMAGE_DEF=$(BUILD_ECO13)/final.def \
	  IMAGE_PADS="u_pad_vss_2 u_pad_vdd_2" IMAGE_PNG=$(RUNS)/$(TOP)_eco13_straps.png \
	  $(VIEWER) -gui -no_init -exit $(ECO_DIR)/strap_image.tcl > $(BUILD_ECO13)/logs/image_straps.log 2>&1
