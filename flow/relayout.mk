# ============================================================================
# relayout.mk    releases 1.4, 2.2 and 3.2 laid out anew
# ============================================================================
#
# Included by the Makefile after straps.mk. Each part takes the RTL, model
# and bench of the release it replaces with the 1.4 patches, its own
# constraints and settings, and is laid out anew by the flow's stages in a
# build folder of its own. The supply straps are then drawn by the strap
# stages of straps.mk in a folder inside it, and that die is signed off.

BUILD_R14    ?= build/$(TOP)_r14
BUILD_R22    ?= build/$(TOP)_r22
BUILD_R32    ?= build/$(TOP)_r32
SRC_R14      := $(BUILD_R14)/src
SRC_R22      := $(BUILD_R22)/src
SRC_R32      := $(BUILD_R32)/src
SDC_R14      := constraints/release_1_4
SDC_R22      := constraints/release_2_2
SIGNOFF_R14  := signoff/$(TOP)_r14.toml
SIGNOFF_R22  := signoff/$(TOP)_r22.toml
SIGNOFF_R32  := signoff/$(TOP)_r32.toml

RTL_FILES_R14 = $(patsubst $(RTL_DIR)/%,$(SRC_R14)/$(RTL_DIR)/%,$(RTL_FILES))
RTL_FILES_R22 = $(patsubst $(RTL_DIR)/%,$(SRC_R22)/$(RTL_DIR)/%,$(RTL_FILES))
RTL_FILES_R32 = $(patsubst $(RTL_DIR)/%,$(SRC_R32)/$(RTL_DIR)/%,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Variables of each part
# ----------------------------------------------------------------------------

# The 100 MHz die and the 1024-line part keep the variables of 2.0 and 3.0
# and override their folders, constraints and settings.
R14_VARS := BUILD=$(BUILD_R14) RTL_DIR=$(SRC_R14)/$(RTL_DIR) \
            SDC_FUNC=$(SDC_R14)/func.sdc SDC_BIST=$(SDC_R14)/bist.sdc SDC_CAPTURE=$(SDC_R14)/capture.sdc \
            FLOW_GRADE=$(FLOW_DIR)/settings_1_4.tcl IMAGE_NAME=$(TOP)_r14 CHECK_OUT=build/r14 \
            CHECK_CONFIG=$(SIGNOFF_R14) SIGNOFF_CONFIG=$(SIGNOFF_R14) SIGNOFF_OUT=build/signoff/r14_parts \
            EQUIV_DIR=build/equiv_r14/proof CONGESTION_DIR=build/congestion_r14 BENCH_ROOT=$(SRC_R14)
R22_VARS := $(GRADE_100_VARS) BUILD=$(BUILD_R22) RTL_DIR=$(SRC_R22)/$(RTL_DIR) \
            SDC_FUNC=$(SDC_R22)/func.sdc SDC_BIST=$(SDC_R22)/bist.sdc SDC_CAPTURE=$(SDC_R22)/capture.sdc \
            FLOW_GRADE='$(FLOW_DIR)/settings_100.tcl $(FLOW_DIR)/settings_2_2.tcl' IMAGE_NAME=$(TOP)_r22 CHECK_OUT=build/r22 \
            CHECK_CONFIG=$(SIGNOFF_R22) SIGNOFF_CONFIG=$(SIGNOFF_R22) SIGNOFF_OUT=build/signoff/r22_parts \
            EQUIV_DIR=build/equiv_r22/proof CONGESTION_DIR=build/congestion_r22 BENCH_ROOT=$(SRC_R22)
R32_VARS := $(PART_1K_VARS) BUILD=$(BUILD_R32) RTL_DIR=$(SRC_R32)/$(RTL_DIR) \
            SDC_FUNC=$(SDC_R22)/func.sdc SDC_BIST=$(SDC_R22)/bist.sdc SDC_CAPTURE=$(SDC_R22)/capture.sdc \
            FLOW_GRADE='$(FLOW_DIR)/settings_100.tcl $(FLOW_DIR)/settings_1k.tcl $(FLOW_DIR)/settings_3_2.tcl' \
            IMAGE_NAME=$(TOP)_r32 CHECK_OUT=build/r32 \
            CHECK_CONFIG=$(SIGNOFF_R32) SIGNOFF_CONFIG=$(SIGNOFF_R32) SIGNOFF_OUT=build/signoff/r32_parts \
            EQUIV_DIR=build/equiv_r32/proof CONGESTION_DIR=build/congestion_r32 BENCH_ROOT=$(SRC_R32)

# The strap stages and the project checks read the die with its straps.
R14_STRAPS_VARS := $(R14_VARS) STRAPS_RELEASE=1.4 STRAPS_SUM=new STRAPS_START=$(BUILD_R14) STRAPS_BUILD=$(BUILD_R14)/straps \
                   CHECK_BUILD=$(BUILD_R14)/straps CHECK_OUT=build/r14 FILL_REF=$(BUILD_R14)/final.gds
R22_STRAPS_VARS := $(R22_VARS) STRAPS_RELEASE=2.2 STRAPS_SUM=new STRAPS_START=$(BUILD_R22) STRAPS_BUILD=$(BUILD_R22)/straps \
                   CHECK_BUILD=$(BUILD_R22)/straps CHECK_OUT=build/r22 FILL_REF=$(BUILD_R22)/final.gds
R32_STRAPS_VARS := $(R32_VARS) STRAPS_RELEASE=3.2 STRAPS_SUM=new STRAPS_START=$(BUILD_R32) STRAPS_BUILD=$(BUILD_R32)/straps \
                   CHECK_BUILD=$(BUILD_R32)/straps CHECK_OUT=build/r32 FILL_REF=$(BUILD_R32)/final.gds

r14_make        = $(MAKE) --no-print-directory $(R14_VARS)
r22_make        = $(MAKE) --no-print-directory $(R22_VARS)
r32_make        = $(MAKE) --no-print-directory $(R32_VARS)
r14_straps_make = $(MAKE) --no-print-directory $(R14_STRAPS_VARS)
r22_straps_make = $(MAKE) --no-print-directory $(R22_STRAPS_VARS)
r32_straps_make = $(MAKE) --no-print-directory $(R32_STRAPS_VARS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The 1.4 patches go onto a copy of each replaced release's sources. The
# design description names the copies and the part's constraints, and its
# bench runs take the 1.4 tests into two of the twelve runs.
R_PATCHES      := $(ECO_DIR)/rtl_1_4.patch $(ECO_DIR)/tb_1_4.patch
R_TEST_EDITS   := -e 's|^( *)"\+test=secded"|\1"+test=secded_park"|' \
                  -e 's|^( *)"\+test=spi_busy"|\1"+test=spi_busy_mask"|'

# $(call relayout_src,FROM,TO,SDC_FROM,SDC_TO)
define relayout_src
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(1)/$(RTL_DIR) $(1)/model $(1)/tb $(2)/
	for patch in $(R_PATCHES); do patch -s -p1 -d $(2) < $$patch; done
	sed -E -e 's#"$(1)/#"$(2)/#' -e 's#"$(3)/func\.sdc"#"$(4)/func.sdc"#' $(R_TEST_EDITS) $(1)/design.json > $(2)/design.json
	! grep -q '"$(1)/\|"$(3)/func\.sdc"' $(2)/design.json
	grep -q '"$(4)/func.sdc"' $(2)/design.json
	grep -q '"+test=secded_park"' $(2)/design.json
	grep -q '"+test=spi_busy_mask"' $(2)/design.json
	test $$(grep -c '"+test=' $(2)/design.json) -eq 12
endef

$(BUILD_R14)/src.sum: $(ECO12_SRC)/design.json FORCE
	$(call sum_inputs,$(ECO12_SRC_INPUTS) $(R_PATCHES) $(FLOW_DIR)/relayout.mk)
$(BUILD_R22)/src.sum: $(SRC_100)/design.json FORCE
	$(call sum_inputs,$(GRADE_100_SRC_INPUTS) $(R_PATCHES) $(FLOW_DIR)/relayout.mk)
$(BUILD_R32)/src.sum: $(SRC_1K)/design.json FORCE
	$(call sum_inputs,$(PART_1K_SRC_INPUTS) $(R_PATCHES) $(FLOW_DIR)/relayout.mk)

$(SRC_R14)/design.json: $(BUILD_R14)/src.sum
	$(call relayout_src,$(ECO12_SRC),$(SRC_R14),constraints,$(SDC_R14))
$(SRC_R22)/design.json: $(BUILD_R22)/src.sum
	$(call relayout_src,$(SRC_100),$(SRC_R22),$(SDC_100),$(SDC_R22))
$(SRC_R32)/design.json: $(BUILD_R32)/src.sum
	$(call relayout_src,$(SRC_1K),$(SRC_R32),$(SDC_1K),$(SDC_R22))

.PHONY: relayout_src r14_src r22_src r32_src

r14_src: $(SRC_R14)/design.json
r22_src: $(SRC_R22)/design.json
r32_src: $(SRC_R32)/design.json
relayout_src: r14_src r22_src r32_src

# ----------------------------------------------------------------------------
# New tests
# ----------------------------------------------------------------------------

# The two runs that carry the 1.4 tests must pass on each part's sources,
# and fail on the sources of the release that it replaces, with the 1.4
# bench: a start that meets a run mask write, and a corrected line that
# parks its group.
R_BENCH_DIR := build/relayout_bench

# $(call relayout_run,SRC,RTL_ROOT,TEST,PERIOD_VARIABLE,LOG), the period in ns
# taken from the shell variable named, none for the bench's own
relayout_run = $(call sim_bench,ixworth_tb,$(RESET_MODELS),$(patsubst $(RTL_DIR)/%,$(2)/$(RTL_DIR)/%,$(RTL_FILES)) \
               $(addprefix $(1)/,$(BENCH_SOURCES)),1) +test=$(3) $${$(4):++period_ns=$$$(4)} > $(5) 2>&1

.PHONY: relayout_bench relayout_bench_bad

relayout_bench: relayout_src
	@rm -rf $(R_BENCH_DIR)/pass
	@mkdir -p $(R_BENCH_DIR)/pass
	@failed=0; \
	for part in r14:$(SRC_R14): r22:$(SRC_R22):10.0 r32:$(SRC_R32):10.0; do \
	  IFS=: read -r name source period <<< "$$part"; \
	  for test in secded_park spi_busy_mask; do \
	    log=$(R_BENCH_DIR)/pass/$$name.$$test.log; \
	    $(call relayout_run,$$source,$$source,$$test,period,$$log) || true; \
	    if tail -1 $$log | grep -q "^BENCH PASS"; then echo "$$name test=$$test passed"; \
	    else echo "$$name test=$$test failed, see $$log"; failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

relayout_bench_bad: relayout_src
	@rm -rf $(R_BENCH_DIR)/bad
	@mkdir -p $(R_BENCH_DIR)/bad
	@failed=0; \
	for part in r14:$(SRC_R14):$(ECO12_SRC): r22:$(SRC_R22):$(SRC_100):10.0 r32:$(SRC_R32):$(SRC_1K):10.0; do \
	  IFS=: read -r name source replaced period <<< "$$part"; \
	  for case in "secded_park:BENCH FAIL sec_park group 0: SEC_COUNT reads 0, expected 1" \
	              "spi_busy_mask:BENCH FAIL start_mask pin m=a-2: groups 2 started, expected 1 2 or 2 3"; do \
	    test=$${case%%:*}; expected=$${case#*:}; \
	    log=$(R_BENCH_DIR)/bad/$$name.$$test.log; \
	    $(call relayout_run,$$source,$$replaced,$$test,period,$$log) && status=0 || status=$$?; \
	    line=$$(grep -m1 "^BENCH FAIL" $$log || true); \
	    if [ $$status -ne 0 ] && echo "$$line" | grep -q "^$$expected"; then echo "$$name test=$$test fails on the replaced RTL: $$line"; \
	    else echo "$$name test=$$test did not fail as expected on the replaced RTL (exit $$status): $$line"; failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

RELAYOUT_STAGES := synth floorplan global place cts route eco finish gds image

.PHONY: r14 r22 r32 r14_straps r22_straps r32_straps \
        $(addprefix r14_,$(RELAYOUT_STAGES)) $(addprefix r22_,$(RELAYOUT_STAGES)) $(addprefix r32_,$(RELAYOUT_STAGES))

$(addprefix r14_,$(RELAYOUT_STAGES)): r14_%: r14_src
	$(r14_make) $*
$(addprefix r22_,$(RELAYOUT_STAGES)): r22_%: r22_src
	$(r22_make) $*
$(addprefix r32_,$(RELAYOUT_STAGES)): r32_%: r32_src
	$(r32_make) $*

r14: r14_src
	$(r14_make) finish image
r22: r22_src
	$(r22_make) finish image
r32: r32_src
	$(r32_make) finish image

r14_straps: r14
	$(r14_straps_make) straps_die
r22_straps: r22
	$(r22_straps_make) straps_die
r32_straps: r32
	$(r32_straps_make) straps_die

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------

.PHONY: r14_checks r22_checks r32_checks signoff_1_4 signoff_2_2 signoff_3_2 \
        drc_extra_r14 drc_extra_r22 drc_extra_r32 r14_equiv r22_equiv r32_equiv

# One project check on a part's die, as make r14_check_NAME
r14_check_%:
	$(r14_straps_make) $*
r22_check_%:
	$(r22_straps_make) $*
r32_check_%:
	$(r32_straps_make) $*

# Every project check on each die with its straps
RELAYOUT_CHECKS = $(PROJECT_CHECKS) supply_sources fill_compare seal_ring

r14_checks: r14_straps
	status=0; \
	$(r14_straps_make) -j1 -k $(RELAYOUT_CHECKS) || status=1; \
	$(r14_straps_make) gating_share GATING_NETLIST=build/r14/scan/netlist.v || status=1; \
	$(r14_straps_make) bench_probes_netlist PROBE_NETLIST=build/r14/scan/netlist.v || status=1; \
	exit $$status

r22_checks: r22_straps
	status=0; \
	$(r22_straps_make) -j1 -k $(RELAYOUT_CHECKS) || status=1; \
	$(r22_straps_make) gating_share GATING_NETLIST=build/r22/scan/netlist.v || status=1; \
	$(r22_straps_make) bench_probes_netlist PROBE_NETLIST=build/r22/scan/netlist.v || status=1; \
	$(r22_straps_make) scan_in_proof || status=1; \
	exit $$status

r32_checks: r32_straps
	status=0; \
	$(r32_straps_make) -j1 -k $(RELAYOUT_CHECKS) || status=1; \
	$(r32_straps_make) gating_share GATING_NETLIST=build/r32/scan/netlist.v || status=1; \
	$(r32_straps_make) bench_probes_netlist PROBE_NETLIST=build/r32/scan/netlist.v || status=1; \
	$(r32_straps_make) scan_in_proof || status=1; \
	exit $$status

# Each part's sign-off and its project checks
signoff_1_4: r14_straps
	status=0; \
	signoff run $(SIGNOFF_R14) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/r14 || status=1; \
	$(MAKE) --no-print-directory r14_checks || status=1; \
	exit $$status

signoff_2_2: r22_straps
	status=0; \
	signoff run $(SIGNOFF_R22) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/r22 || status=1; \
	$(MAKE) --no-print-directory r22_checks || status=1; \
	exit $$status

signoff_3_2: r32_straps
	status=0; \
	signoff run $(SIGNOFF_R32) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/r32 || status=1; \
	$(MAKE) --no-print-directory r32_checks || status=1; \
	exit $$status

# The kit's extra DRC rules on each die, in a run of their own
drc_extra_r14: r14_straps
	$(r14_straps_make) drc_extra
drc_extra_r22: r22_straps
	$(r22_straps_make) drc_extra
drc_extra_r32: r32_straps
	$(r32_straps_make) drc_extra

# The flow through global placement with the floorplan and constraint
# checks, on each part
.PHONY: r14_ci r22_ci r32_ci

r14_ci: r14_src
	$(r14_make) ci
r22_ci: r22_src
	$(r22_make) ci
r32_ci: r32_src
	$(r32_make) ci

# The equivalence proof of each part's placed netlist
r14_equiv: r14_src
	$(r14_make) equiv
r22_equiv: r22_src
	$(r22_make) equiv
r32_equiv: r32_src
	$(r32_make) equiv
