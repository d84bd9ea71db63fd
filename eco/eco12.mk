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
# design.json is rewritten to name the copies, and its run of fail_mask
# becomes one of fail_pin, which runs fail_mask and then fail_on_error, so
# that the bench keeps twelve runs at most.
ECO12_SRC_INPUTS := $(ECO_SRC_INPUTS) $(ECO12_PATCHES) $(ECO_DIR)/eco12.mk

$(BUILD_ECO12)/src.sum: $(ECO_SRC)/design.json FORCE
	$(call sum_inputs,$(ECO12_SRC_INPUTS))

$(ECO12_SRC)/design.json: $(BUILD_ECO12)/src.sum
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)
	cp -r $(ECO_SRC)/$(RTL_DIR) $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO12_SRC)/
	for patch in $(ECO12_PATCHES); do patch -s -p1 -d $(ECO12_SRC) < $$patch; done
	sed -E -e 's#"$(ECO_SRC)/#"$(ECO12_SRC)/#' \
	  -e 's#^( *)"\+test=fail_mask"$$#\1"+test=fail_pin"#' $(ECO_SRC)/design.json > $@
	grep -q '"+test=fail_pin"' $@
	! grep -q '"+test=fail_mask"' $@
	! grep -q '"$(ECO_SRC)/' $@
	runs=$$(grep -c '"+test=' $@); [ "$$runs" -le 12 ] || { echo "$@: $$runs bench runs, at most 12"; exit 1; }

eco12_src: $(ECO12_SRC)/design.json

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

ECO12_BENCH_DIR    := $(BUILD_ECO12)/bench
ECO12_BAD_DIR      := $(BUILD_ECO12)/bench_bad
ECO12_LATE_PATCH   := tests/cases/fail_on_error_one_cycle_late.patch
ECO12_TESTS        := $(ECO_TESTS) fail_on_error fail_pin

ECO12_BENCH_FILES   = $(addprefix $(ECO12_SRC)/,$(BENCH_SOURCES))
ECO12_LATE_RTL      = $(patsubst $(RTL_DIR)/%,$(ECO12_BAD_DIR)/late/$(RTL_DIR)/%,$(RTL_FILES))

# $(call eco12_run,RTL_FILES,TEST,LOG) runs the 1.2 bench
eco12_run           = $(call sim_bench,ixworth_tb,$(RESET_MODELS),$(1) $(ECO12_BENCH_FILES),1) +test=$(2) > $(3) 2>&1

.PHONY: eco12_bench eco12_bench_bad

# Every run of releases 1.0 and 1.1, with fail_on_error clear, and
# test=fail_on_error and test=fail_pin on the 1.2 RTL
eco12_bench: eco12_src
	@mkdir -p $(ECO12_BENCH_DIR)
	@failed=0; \
	for test in $(ECO12_TESTS); do \
	  began=$$(date +%s); \
	  $(call eco12_run,$(ECO12_RTL_FILES),$$test,$(ECO12_BENCH_DIR)/$$test.log) || true; \
	  seconds=$$(( $$(date +%s) - began )); \
	  if tail -1 $(ECO12_BENCH_DIR)/$$test.log | grep -q "^BENCH PASS"; then echo "test=$$test passed in $$seconds s"; \
	  else echo "test=$$test failed, see $(ECO12_BENCH_DIR)/$$test.log"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# test=fail_on_error must fail on the 1.1 RTL, which has no error term, and
# on a copy of the 1.2 RTL whose error term reaches the fail register one
# cycle late. Both keep the pin low at p+1.
eco12_bench_bad: eco12_src
	rm -rf $(ECO12_BAD_DIR)
	mkdir -p $(ECO12_BAD_DIR)/late
	cp -r $(ECO12_SRC)/$(RTL_DIR) $(ECO12_BAD_DIR)/late/
	patch -s -p1 -d $(ECO12_BAD_DIR)/late < $(ECO12_LATE_PATCH)
	! $(call eco12_run,$(ECO_RTL_FILES),fail_on_error,$(ECO12_BAD_DIR)/release_1_1.log)
	grep "^BENCH FAIL fail pin 0 at edge [0-9]* = p+1, expected 1" $(ECO12_BAD_DIR)/release_1_1.log
	! $(call eco12_run,$(ECO12_LATE_RTL),fail_on_error,$(ECO12_BAD_DIR)/late.log)
	grep "^BENCH FAIL fail pin 0 at edge [0-9]* = p+1, expected 1" $(ECO12_BAD_DIR)/late.log

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# Its netlist is the reference for equivalence and gives the new register
# its data source and clock gate. It does not enter the layout.
ECO12_SYNTH_INPUTS = $(ECO12_SRC)/design.json $(SDC_ALL) tools/synth.tcl $(FLOW_COMMON)

.PHONY: eco12_synth

$(BUILD_ECO12)/synth.sum: $(ECO12_SRC)/design.json FORCE
	$(call sum_inputs,$(ECO12_SYNTH_INPUTS) $(ECO12_RTL_FILES))

$(BUILD_ECO12)/synth.v: $(BUILD_ECO12)/synth.sum
	$(call run_stage,SYNTH_FILES="$(ECO12_RTL_FILES)" SYNTH_INCLUDE="$(ECO12_SRC)/$(RTL_DIR)" \
	  SYNTH_SDC=$(SDC_FUNC) SYNTH_DIR=$(BUILD_ECO12) SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH),eco12_synth,$(BUILD_ECO12))

eco12_synth: $(BUILD_ECO12)/synth.v

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The 1.1 die that make rebuilt must be the released one, or the change
# stops here. The DEF is compared, since the streamed GDS differs from run
# to run.
ECO12_START_SUM := $(shell sed -n 's/^set release_def_sha256 *//p' $(ECO_DIR)/metal_settings.tcl)

.PHONY: eco12_start

eco12_start: $(BUILD_ECO)/final.odb
	@test -n "$(ECO12_START_SUM)"
	@sum=$$(sha256sum $(BUILD_ECO)/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(ECO12_START_SUM)" ]; then \
	  echo "ECO 1.2 START FAIL: $(BUILD_ECO)/final.def has sha256 $$sum, release 1.1 has $(ECO12_START_SUM)"; \
	  exit 1; \
	fi; \
	echo "ECO 1.2 START PASS: $(BUILD_ECO)/final.def is the release 1.1 layout (sha256 $$sum)"

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# eco12_edit wires the spares into the netlist of the routed 1.1 die and
# takes off the changed nets' wires; eco12_route routes those nets with
# every other net held, in a session read from the edit's DEF; eco12_splice
# puts their wiring into the edit's DEF and sets the 1.1 marks again;
# eco12_finish writes the final database, DEF and parasitics; eco12_gds
# streams and fills the GDS as 1.0 and 1.1 do.
ECO12_COMMON       = $(FLOW_DIR)/settings.tcl tools/tools.mk $(PNR_HOOK) $(ECO_DIR)/metal_settings.tcl
ECO12_ENV          = FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(ECO_DIR) ECO_BUILD=$(BUILD_ECO12) STAGE_DIR=$(BUILD_ECO12) \
                     SDC_FILES=$(SDC_FUNC)

ECO12_EDIT_INPUTS  = $(BUILD_ECO)/final.odb $(BUILD_ECO12)/synth.v $(BUILD_ECO)/scan_chains.tcl \
                     $(BUILD_ECO)/reports/scan_chains.txt $(SDC_ALL) $(FLOW_COMMON) $(ECO12_COMMON) \
                     $(ECO_DIR)/edit.tcl $(ECO_DIR)/metal_edit.tcl
ECO12_ROUTE_INPUTS = $(BUILD_ECO12)/edit.def $(BUILD_ECO12)/changed_nets.txt $(ECO12_COMMON) \
                     $(ECO_DIR)/metal_views.tcl $(ECO_DIR)/metal_route.tcl
ECO12_SPLICE_INPUTS = $(BUILD_ECO12)/route_scratch.def $(BUILD_ECO12)/edit.def $(BUILD_ECO12)/marks.txt \
                     $(ECO12_COMMON) $(ECO_DIR)/metal_views.tcl $(ECO_DIR)/metal_splice.tcl
ECO12_FINAL_INPUTS = $(BUILD_ECO12)/route.odb $(SDC_ALL) $(FLOW_COMMON) \
                     $(addprefix $(FLOW_DIR)/,finish.tcl report_clock.tcl report_timing.tcl)
ECO12_GDS_INPUTS   = $(BUILD_ECO12)/final.def $(BUILD)/sealring.gds $(FLOW_DIR)/settings.tcl \
                     $(addprefix $(FLOW_DIR)/,stream.py fill.py)

$(BUILD_ECO12)/edit.sum: $(BUILD_ECO12)/synth.v eco12_start FORCE
	$(call sum_inputs,$(ECO12_EDIT_INPUTS))
$(BUILD_ECO12)/route.sum: $(BUILD_ECO12)/edit.odb FORCE
	$(call sum_inputs,$(ECO12_ROUTE_INPUTS))
$(BUILD_ECO12)/splice.sum: $(BUILD_ECO12)/route_scratch.def FORCE
	$(call sum_inputs,$(ECO12_SPLICE_INPUTS))
$(BUILD_ECO12)/final.sum: $(BUILD_ECO12)/route.odb FORCE
	$(call sum_inputs,$(ECO12_FINAL_INPUTS))
$(BUILD_ECO12)/gds.sum: $(BUILD_ECO12)/final.odb $(BUILD)/final.gds FORCE
	$(call sum_inputs,$(ECO12_GDS_INPUTS))

eco12_stage = $(call run_stage,$(1),$(2),$(BUILD_ECO12))

$(BUILD_ECO12)/edit.odb: $(BUILD_ECO12)/edit.sum
	$(call eco12_stage,$(ECO12_ENV) DESIGN_IN=$(BUILD_ECO)/final.odb ECO_SYNTH=$(BUILD_ECO12)/synth.v \
	  CHAIN_LIST=$(BUILD_ECO)/scan_chains.tcl CHAIN_REPORT=$(BUILD_ECO)/reports/scan_chains.txt \
	  $(PNR) $(ECO_DIR)/metal_edit.tcl,eco12_edit)

$(BUILD_ECO12)/edit.def $(BUILD_ECO12)/changed_nets.txt $(BUILD_ECO12)/marks.txt: $(BUILD_ECO12)/edit.odb

$(BUILD_ECO12)/route_scratch.def: $(BUILD_ECO12)/route.sum
	$(call eco12_stage,$(ECO12_ENV) $(PNR) $(ECO_DIR)/metal_route.tcl,eco12_route)

$(BUILD_ECO12)/route.odb: $(BUILD_ECO12)/splice.sum
	$(call eco12_stage,$(ECO12_ENV) $(PNR) $(ECO_DIR)/metal_splice.tcl,eco12_splice)

$(BUILD_ECO12)/final.odb: $(BUILD_ECO12)/final.sum
	$(call eco12_stage,$(ECO12_ENV) DESIGN_IN=$(BUILD_ECO12)/route.odb \
	  $(PNR) $(FLOW_DIR)/finish.tcl,eco12_finish)

$(BUILD_ECO12)/final.def $(BUILD_ECO12)/final.spef: $(BUILD_ECO12)/final.odb

$(BUILD_ECO12)/final.gds: $(BUILD_ECO12)/gds.sum
	$(call eco12_stage,$(KLAYOUT) -zz -r $(FLOW_DIR)/stream.py -rd design=$(BUILD_ECO12)/final.def \
	  -rd seal=$(BUILD)/sealring.gds -rd out=$(BUILD_ECO12)/stream.gds,eco12_stream)
	$(call eco12_stage,$(KLAYOUT) -zz -r $(FLOW_DIR)/fill.py -rd settings=$(FLOW_DIR)/settings.tcl \
	  -rd gds=$(BUILD_ECO12)/stream.gds -rd out=$@,eco12_fill)

.PHONY: eco12_edit eco12_route eco12_splice eco12_finish eco12_gds eco12

# The edit's DEF routed with most tracks cut must stop the route stage's
# overflow check.
ECO12_BAD_ROUTE_DIR := $(BUILD_ECO12)/route_bad

.PHONY: eco12_route_bad

eco12_route_bad: $(BUILD_ECO12)/edit.odb
	@mkdir -p $(ECO12_BAD_ROUTE_DIR)
	! $(ECO12_ENV) REPORT_DIR=$(ECO12_BAD_ROUTE_DIR) \
	  $(PNR) tests/cases/metal_route_overflow.tcl > $(ECO12_BAD_ROUTE_DIR)/route.log 2>&1
	grep "metal_route_overflow: [0-9]* gcell edges over their adjusted capacity" $(ECO12_BAD_ROUTE_DIR)/route.log

eco12_edit: $(BUILD_ECO12)/edit.odb
eco12_route: $(BUILD_ECO12)/route_scratch.def
eco12_splice: $(BUILD_ECO12)/route.odb
eco12_finish: $(BUILD_ECO12)/final.odb
eco12_gds: $(BUILD_ECO12)/final.gds
eco12: eco12_gds $(RUNS)/$(TOP)_eco12.png

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The used spares are drawn as small squares, the clusters left whole as
# larger ones; the markers are drawn only with the viewer's window, which
# runs off screen.
$(RUNS)/$(TOP)_eco12.png: $(BUILD_ECO12)/final.odb $(ECO_DIR)/metal_image.tcl $(ECO_DIR)/metal_views.tcl
	QT_QPA_PLATFORM=offscreen ECO_DIR=$(ECO_DIR) IMAGE_DEF=$(BUILD_ECO12)/final.def \
	  IMAGE_USED=$(BUILD_ECO12)/used_spares.txt IMAGE_MARKERS=$(BUILD_ECO12)/reports/eco12_markers.rpt \
	  IMAGE_PNG=$@ $(VIEWER) -gui -no_init -exit $(ECO_DIR)/metal_image.tcl > $(BUILD_ECO12)/logs/image_eco12.log 2>&1

.PHONY: eco12_image

eco12_image: $(RUNS)/$(TOP)_eco12.png
