# ============================================================================
# Makefile    build stages of the Ixworth-SEQ die
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/equiv.mk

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
# Settings of a speed grade or part, read in order after flow/settings.tcl;
# none for the 87.5 MHz die. IMAGE_NAME names the pictures in runs/.
FLOW_GRADE  ?=
IMAGE_NAME  ?= $(TOP)

# The project checks read the build that they check through these, so that
# they run on the 1.0 die and on the ECO die alike. CHECK_OUT holds their
# results.
CHECK_BUILD ?= $(BUILD)
CHECK_OUT   ?= build
CHECK_LAYOUT = $(CHECK_BUILD)/final.odb
CHECK_DEF    = $(CHECK_BUILD)/final.def
CHECK_SPEF   = $(CHECK_BUILD)/final.spef
CHECK_GDS    = $(CHECK_BUILD)/final.gds
CHECK_CHAINS = $(CHECK_BUILD)/reports/scan_chains.txt
CHECK_RTL   ?= $(RTL_FILES)
CHECK_CONFIG ?= signoff/$(TOP).toml

# The clock period in ns of the project's own bench runs (power and probe
# runs); empty leaves the bench's own, 11.428 ns. BENCH_ROOT is the folder
# whose model/ and tb/ those runs take, the project's own by default.
BENCH_PERIOD ?=
BENCH_ROOT   ?=

# Project checks whose rules are kept with their scripts
include scripts/scan_shift/scan_shift.mk
include scripts/scan_in_proof/scan_in_proof.mk
include scripts/power_ratio/power_ratio.mk
include scripts/power_report/power_report.mk
include scripts/side_pads/side_pads.mk

# SRAM masters of the die: the vector memory's first, then the fail log's
SRAM_MASTERS ?= RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

PDK_ROOT    ?= /opt/pdk
FLOW_HOME   ?= /opt/orfs/flow
VIEWER      ?= openroad -threads 4

export TOP PDK_ROOT FLOW_HOME FLOW_DIR FLOW_GRADE PNR_HOOK PLACER_OPTIONS SRAM_MASTERS
export STAGE_DIR := $(BUILD)

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates:
# each stage keeps the sums of its inputs, and its results depend on that
# file, which is rewritten only when a sum differs. The new sums go to a
# file of the shell's own, since the sign-off runs of the three parts check
# the shared source folders side by side.
define sum_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# $(call run_stage,COMMAND,NAME[,FOLDER]) logs under FOLDER, by default the
# build folder.
define run_stage
	@mkdir -p $(or $(3),$(BUILD))/logs $(or $(3),$(BUILD))/reports
	@start=$$SECONDS; \
	$(1) > $(or $(3),$(BUILD))/logs/$(2).log 2>&1 || { tail -30 $(or $(3),$(BUILD))/logs/$(2).log; exit 1; }; \
	echo "$(2): $$((SECONDS - start)) s" | tee -a $(or $(3),$(BUILD))/logs/runtime.txt
endef

FORCE:
.PHONY: FORCE all synth floorplan global place cts route eco finish gds image check ci clean

FLOW_COMMON := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/load.tcl tools/tools.mk $(PNR_HOOK) $(FLOW_GRADE)

SYNTH_INPUTS     := $(RTL_FILES) $(SDC_ALL) tools/synth.tcl $(FLOW_COMMON) \
                    $(addprefix $(FLOW_DIR)/,netlist.tcl report_gating.tcl)
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(SDC_ALL) $(FLOW_COMMON) \
                    $(addprefix $(FLOW_DIR)/,floorplan.tcl pads.tcl macros.tcl \
                      scan_swap.tcl guides.tcl pdn.tcl)
GLOBAL_INPUTS    := $(BUILD)/floorplan.odb $(SDC_ALL) $(FLOW_COMMON) \
                    $(addprefix $(FLOW_DIR)/,global.tcl scan_stitch.tcl)
PLACE_INPUTS     := $(BUILD)/global.odb $(SDC_ALL) $(FLOW_COMMON) \
                    $(addprefix $(FLOW_DIR)/,place.tcl report_place.tcl report_mode.tcl)
CTS_INPUTS       := $(BUILD)/place.odb $(SDC_ALL) $(FLOW_COMMON) \
                    $(addprefix $(FLOW_DIR)/,cts.tcl sram_lead.tcl scan_in_hold.tcl scan_en_hold.tcl constant_limits.tcl spares.tcl report_clock.tcl report_timing.tcl)
ROUTE_INPUTS     := $(BUILD)/cts.odb $(SDC_ALL) $(FLOW_COMMON) \
                    $(addprefix $(FLOW_DIR)/,route.tcl report_timing.tcl)
ECO_INPUTS       := $(BUILD)/route.odb $(SDC_ALL) $(FLOW_COMMON) $(FLOW_DIR)/eco.tcl
FINISH_INPUTS    := $(BUILD)/eco.odb $(SDC_ALL) $(FLOW_COMMON) \
                    $(addprefix $(FLOW_DIR)/,finish.tcl report_clock.tcl report_timing.tcl)
GDS_INPUTS       := $(BUILD)/final.def $(FLOW_DIR)/settings.tcl $(FLOW_GRADE) \
                    $(addprefix $(FLOW_DIR)/,stream.py fill.py)

$(BUILD)/synth.sum: FORCE
	$(call sum_inputs,$(SYNTH_INPUTS))
$(BUILD)/floorplan.sum: $(BUILD)/synth.v FORCE
	$(call sum_inputs,$(FLOORPLAN_INPUTS))
$(BUILD)/global.sum: $(BUILD)/floorplan.odb FORCE
	$(call sum_inputs,$(GLOBAL_INPUTS))
$(BUILD)/place.sum: $(BUILD)/global.odb FORCE
	$(call sum_inputs,$(PLACE_INPUTS))
$(BUILD)/cts.sum: $(BUILD)/place.odb FORCE
	$(call sum_inputs,$(CTS_INPUTS))
$(BUILD)/route.sum: $(BUILD)/cts.odb FORCE
	$(call sum_inputs,$(ROUTE_INPUTS))
$(BUILD)/eco.sum: $(BUILD)/route.odb FORCE
	$(call sum_inputs,$(ECO_INPUTS))
$(BUILD)/finish.sum: $(BUILD)/eco.odb FORCE
	$(call sum_inputs,$(FINISH_INPUTS))
$(BUILD)/gds.sum: $(BUILD)/final.odb FORCE
	$(call sum_inputs,$(GDS_INPUTS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
global: $(BUILD)/global.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb $(BUILD)/final.gds $(RUNS)/$(IMAGE_NAME)_final.png $(RUNS)/$(IMAGE_NAME)_congestion.png
gds: $(BUILD)/final.gds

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

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(call run_stage,DESIGN_IN=$(BUILD)/place.odb SDC_FILES=$(SDC_FUNC) \
	  $(PNR) $(FLOW_DIR)/cts.tcl,cts)

$(BUILD)/route.odb: $(BUILD)/route.sum
	$(call run_stage,DESIGN_IN=$(BUILD)/cts.odb SDC_FILES=$(SDC_FUNC) \
	  $(PNR) $(FLOW_DIR)/route.tcl,route)

# Hold that the final extraction still finds short is repaired on the
# routed die.
$(BUILD)/eco.odb: $(BUILD)/eco.sum
	$(call run_stage,DESIGN_IN=$(BUILD)/route.odb SDC_FILES=$(SDC_FUNC) \
	  $(PNR) $(FLOW_DIR)/eco.tcl,eco)

$(BUILD)/final.odb: $(BUILD)/finish.sum
	$(call run_stage,DESIGN_IN=$(BUILD)/eco.odb SDC_FILES=$(SDC_FUNC) \
	  $(PNR) $(FLOW_DIR)/finish.tcl,finish)

# The kit's seal ring script, the cell layouts streamed in over the final
# DEF, and density fill in the top cell.
KLAYOUT      ?= klayout
KIT_KLAYOUT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEALRING     := $(KIT_KLAYOUT)/tech/scripts/sealring.py

$(BUILD)/final.gds: $(BUILD)/gds.sum
	$(call run_stage,die=$$(echo 'source $(FLOW_DIR)/settings.tcl; foreach grade {$(FLOW_GRADE)} {source $$grade}; puts $$die_size' | tclsh); \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(SEALRING) \
	  -rd width=$$die -rd height=$$die -rd output=$(BUILD)/sealring.gds,sealring)
	$(call run_stage,$(KLAYOUT) -zz -r $(FLOW_DIR)/stream.py -rd design=$(BUILD)/final.def \
	  -rd seal=$(BUILD)/sealring.gds -rd out=$(BUILD)/stream.gds,stream)
	$(call run_stage,$(KLAYOUT) -zz -r $(FLOW_DIR)/fill.py -rd settings='$(FLOW_DIR)/settings.tcl $(FLOW_GRADE)' \
	  -rd gds=$(BUILD)/stream.gds -rd out=$@,fill)

# The congestion markers are drawn only with the viewer's window, which runs
# off screen.
$(RUNS)/$(IMAGE_NAME)_final.png: $(BUILD)/final.odb $(FLOW_DIR)/image_route.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/final.def IMAGE_PNG=$@ \
	  $(VIEWER) -no_init -exit $(FLOW_DIR)/image_route.tcl > $(BUILD)/logs/image_final.log 2>&1

$(RUNS)/$(IMAGE_NAME)_congestion.png: $(BUILD)/route.odb $(FLOW_DIR)/image_route.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/route_global.def \
	  IMAGE_MARKERS=$(BUILD)/reports/route_congestion.rpt IMAGE_PNG=$@ \
	  $(VIEWER) -gui -no_init -exit $(FLOW_DIR)/image_route.tcl > $(BUILD)/logs/image_congestion.log 2>&1

# Release 1.1, a functional ECO on the routed die of release 1.0
include eco/eco.mk

# Release 1.2, a metal-only ECO on the routed die of release 1.1
include eco/eco12.mk

# IR sources held to the straps of the core supply pads; its bad cases read
# the 1.2 die
include scripts/supply_sources/supply_sources.mk

# Release 2.0, the 100 MHz grade of the 1.2 function, laid out anew
include flow/grade_100.mk

# Release 3.0, the 1024-line part at 100 MHz in its own outline
include flow/part_1k.mk

# Placed cells of the 2.0 die and the part by kind and step
include scripts/cell_kinds/cell_kinds.mk

# Activ and GatPoly of a GDS held to its released GDS; its bad case reads the
# 1024-line part
include scripts/fill_compare/fill_compare.mk

# The kit's seal ring rules on the whole die and on its corners cut out,
# against the kit's seal ring alone
include scripts/seal_ring/seal_ring.mk

# Releases 1.3, 2.1 and 3.1, a strap from every core supply pad to the core
# ring, as a metal-only change on the 1.2, 2.0 and 3.0 dies
include eco/straps.mk

# Releases 1.4, 2.2 and 3.2, the three parts laid out anew with the 1.4 RTL
include flow/relayout.mk

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

image: $(RUNS)/$(IMAGE_NAME)_place.png

$(RUNS)/$(IMAGE_NAME)_place.png: $(BUILD)/place.odb $(FLOW_DIR)/image.tcl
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

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

CONGESTION_DIR  ?= build/congestion

.PHONY: congestion_units route_overflow_bad

# The nets through the most overfull gcell edges of the last global route,
# counted by the unit that they serve. With no report, no edge is over.
congestion_units: $(BUILD)/route.odb
	@mkdir -p $(CONGESTION_DIR)
	if [ -f $(BUILD)/reports/route_congestion.rpt ]; then \
	  python3 scripts/congestion_units.py $(BUILD)/reports/route_congestion.rpt \
	    $(BUILD)/route_global.def --top 300 | tee $(CONGESTION_DIR)/units.txt; \
	else echo "no gcell edge over its adjusted capacity" | tee $(CONGESTION_DIR)/units.txt; fi

# The clock-tree database routed with most tracks cut must stop the route
# stage's overflow check.
route_overflow_bad: $(BUILD)/cts.odb
	@mkdir -p $(CONGESTION_DIR)/bad
	! DESIGN_IN=$(BUILD)/cts.odb SDC_FILES=$(SDC_FUNC) REPORT_DIR=$(CONGESTION_DIR)/bad \
	  $(PNR) tests/cases/route_overflow.tcl > $(CONGESTION_DIR)/bad/route.log 2>&1
	grep "route_overflow: [0-9]* gcell edges over their adjusted capacity" $(CONGESTION_DIR)/bad/route.log

# ----------------------------------------------------------------------------
# Reset check
# ----------------------------------------------------------------------------

CHECKS          := $(CHECK_OUT)/checks
RESET_BENCH     := scripts/reset_check/reset_tb.sv
RESET_MODELS    := scripts/reset_check/kit_models.f
RESET_NETLIST   ?= $(BUILD)/synth.v
RESET_PATCH     := tests/cases/reset_miso_no_reset.patch
RESET_BAD_RTL   := $(patsubst $(RTL_DIR)/%,$(CHECKS)/reset_bad/$(RTL_DIR)/%,$(RTL_FILES))
RESET_SEED      ?= 1

.PHONY: reset_check reset_check_rtl reset_check_netlist reset_check_bad

reset_check: reset_check_rtl reset_check_netlist

reset_check_rtl:
	@mkdir -p $(CHECKS)
	$(call sim_bench,reset_tb,$(RESET_MODELS),$(CHECK_RTL) $(RESET_BENCH),$(RESET_SEED)) \
	  2>&1 | tee $(CHECKS)/reset_rtl.log
	@grep -q "^RESET CHECK PASS" $(CHECKS)/reset_rtl.log

reset_check_netlist: $(RESET_NETLIST)
	@mkdir -p $(CHECKS)
	$(call sim_bench,reset_tb,$(RESET_MODELS),$(RESET_NETLIST) $(RESET_BENCH),$(RESET_SEED)) \
	  2>&1 | tee $(CHECKS)/reset_netlist.log
	@grep -q "^RESET CHECK PASS" $(CHECKS)/reset_netlist.log

# A copy of the RTL whose SPI output register has lost its reset must fail
# the check on spi_miso.
reset_check_bad:
	rm -rf $(CHECKS)/reset_bad
	mkdir -p $(CHECKS)/reset_bad
	cp -r $(RTL_DIR) $(CHECKS)/reset_bad/
	patch -s -p1 -d $(CHECKS)/reset_bad < $(RESET_PATCH)
	! $(call sim_bench,reset_tb,$(RESET_MODELS),$(RESET_BAD_RTL) $(RESET_BENCH),$(RESET_SEED)) \
	  > $(CHECKS)/reset_bad.log 2>&1
	grep "^reset_tb: spi_miso unknown" $(CHECKS)/reset_bad.log
	grep "^RESET CHECK FAIL" $(CHECKS)/reset_bad.log

# ----------------------------------------------------------------------------
# Full-load check
# ----------------------------------------------------------------------------

WORKLOAD_BAD    := $(CHECKS)/workload_keeper
BENCH_SOURCES   := $(shell grep -v '^//' tb/bench.f)

.PHONY: workload_keeper_bad

# The full-load run with a keeper device, whose undriven channels hold their
# last level, must fail the bench's check that every level changes in each
# cycle of the power window. It runs on the RTL with the reset check's kit
# models.
workload_keeper_bad:
	rm -rf $(WORKLOAD_BAD)
	mkdir -p $(WORKLOAD_BAD)
	sed 's/^\(  *"workload", "one_group": *set_cards(.*\)DEVICE_ECHO);/\1DEVICE_KEEPER);/' \
	  tb/ixworth_tb.sv > $(WORKLOAD_BAD)/ixworth_tb.sv
	grep -q '"workload", "one_group": *set_cards(.*DEVICE_KEEPER);' $(WORKLOAD_BAD)/ixworth_tb.sv
	! $(call sim_bench,ixworth_tb,$(RESET_MODELS),$(RTL_FILES) \
	  $(filter-out tb/ixworth_tb.sv,$(BENCH_SOURCES)) $(WORKLOAD_BAD)/ixworth_tb.sv,1) +test=workload \
	  > $(WORKLOAD_BAD)/bench.log 2>&1
	grep "^BENCH FAIL group 0 channel 0: level unchanged" $(WORKLOAD_BAD)/bench.log

# ----------------------------------------------------------------------------
# Probe runs
# ----------------------------------------------------------------------------

# Every bench run, and test=bist_fault, with the probes of tb/dut_probes.sv
# bound to the clock gate cells and SRAM models: the gating rules, a stuck
# SRAM bit that BIST must report, and start edges against the end of BIST.
# The sign-off bench must not reach inside the design, so these runs are the
# project's own. The synthesized netlist keeps the instance names that the
# probes look for, so test=bist_fault runs on it in full.
PROBE_BENCH      = $(addprefix $(if $(BENCH_ROOT),$(BENCH_ROOT)/),$(BENCH_SOURCES) tb/dut_probes.sv)
PROBE_TESTS     ?= workload match_wait loops secded spi_busy resets phase one_group idle bist test_mode \
                   bist_fault
PROBE_NETLIST   ?= $(BUILD)/synth.v
PROBE_BAD_RTL    = $(patsubst $(RTL_DIR)/%,$(CHECKS)/probes_bad/$(1)/$(RTL_DIR)/%,$(RTL_FILES))

# $(call probe_run,SOURCES,TEST,LOG)
probe_run       = $(call sim_bench,ixworth_tb,$(RESET_MODELS),$(1) $(PROBE_BENCH),1) +test=$(2) \
                  $(if $(BENCH_PERIOD),+period_ns=$(BENCH_PERIOD)) > $(3) 2>&1

.PHONY: bench_probes bench_probes_netlist bench_probes_bad

bench_probes:
	@mkdir -p $(CHECKS)/probes
	@for test in $(PROBE_TESTS); do \
	  $(call probe_run,$(RTL_FILES),$$test,$(CHECKS)/probes/$$test.log) || true; \
	  if tail -1 $(CHECKS)/probes/$$test.log | grep -q "^BENCH PASS"; then echo "test=$$test passed"; \
	  else echo "test=$$test failed, see $(CHECKS)/probes/$$test.log"; exit 1; fi; \
	done

bench_probes_netlist: $(PROBE_NETLIST)
	@mkdir -p $(CHECKS)/probes
	$(call probe_run,$(PROBE_NETLIST),bist_fault,$(CHECKS)/probes/netlist_bist_fault.log) || true
	tail -1 $(CHECKS)/probes/netlist_bist_fault.log | grep "^BENCH PASS"

# A fail-log read-back that BIST never checks, and returned clock gates that
# never close, must each fail its run.
bench_probes_bad:
	rm -rf $(CHECKS)/probes_bad
	for case in faillog_bist_check_off rclk_gate_always_open; do \
	  mkdir -p $(CHECKS)/probes_bad/$$case; \
	  cp -r $(RTL_DIR) $(CHECKS)/probes_bad/$$case/; \
	  patch -s -p1 -d $(CHECKS)/probes_bad/$$case < tests/cases/$$case.patch; \
	done
	$(call probe_run,$(call PROBE_BAD_RTL,faillog_bist_check_off),bist_fault,$(CHECKS)/probes_bad/faillog.log) || true
	grep "^BENCH FAIL STATUS reads" $(CHECKS)/probes_bad/faillog.log
	$(call probe_run,$(call PROBE_BAD_RTL,rclk_gate_always_open),bist,$(CHECKS)/probes_bad/rclk.log) || true
	grep "^BENCH FAIL returned clock" $(CHECKS)/probes_bad/rclk.log

# ----------------------------------------------------------------------------
# Gating share
# ----------------------------------------------------------------------------

KIT_REF         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATING_NETLIST  ?= $(BUILD)/synth.v
GATING_PHYSICAL := bondpad_* sg13g2_Filler* sg13g2_Corner
GATING_LIBS     := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

.PHONY: gating_share gating_share_bad

gating_share: $(GATING_NETLIST)
	@mkdir -p $(CHECKS)
	tclsh scripts/gating_share.tcl -physical "$(GATING_PHYSICAL)" $(GATING_NETLIST) $(GATING_LIBS) \
	  | tee $(CHECKS)/gating_share.txt

# Too few gated flops must give 1, and a netlist line that cannot be read 2.
gating_share_bad:
	@mkdir -p $(CHECKS)
	status=0; tclsh scripts/gating_share.tcl tests/cases/gating_few_gated.v $(GATING_LIBS) \
	  > $(CHECKS)/gating_few_gated.txt || status=$$?; test $$status -eq 1
	grep "^GATING SHARE FAIL: 37.5%" $(CHECKS)/gating_few_gated.txt
	status=0; tclsh scripts/gating_share.tcl tests/cases/gating_malformed.v $(GATING_LIBS) \
	  > $(CHECKS)/gating_malformed.txt || status=$$?; test $$status -eq 2
	grep "^GATING SHARE FAIL: cannot check" $(CHECKS)/gating_malformed.txt

# ----------------------------------------------------------------------------
# Clock tree check
# ----------------------------------------------------------------------------

CLOCK_DIR       ?= $(CHECK_OUT)/clocks
# SRAMs whose clock a grade's settings schedule ahead (sram_lead_cells)
CLOCK_LEAD_CELLS ?=

.PHONY: clock_tree clock_tree_bad

# Insertion from the clk pad and skew over every register and SRAM clock
# pin, at the slow corner with the extracted parasitics, and the lead of
# the SRAM clocks that CLOCK_LEAD_CELLS names, at the slow and fast corners.
clock_tree: $(CHECK_LAYOUT)
	@mkdir -p $(CLOCK_DIR)
	DESIGN_IN=$(CHECK_LAYOUT) CLOCK_SPEF=$(CHECK_SPEF) CLOCK_SDC=$(SDC_FUNC) \
	  CLOCK_LEAD_CELLS='$(CLOCK_LEAD_CELLS)' STAGE_DIR=$(CHECK_BUILD) \
	  $(PNR) scripts/clock_tree.tcl | tee $(CLOCK_DIR)/clock_tree.txt

# One SRAM clock pin sent on a detour must fail both limits, and a lead
# pattern that names no SRAM must stop the check.
clock_tree_bad: $(BUILD)/cts.odb
	@mkdir -p $(CLOCK_DIR)/bad
	DESIGN_IN=$(BUILD)/cts.odb DESIGN_OUT=$(CLOCK_DIR)/bad/cts_sram_detour \
	  $(PNR) tests/cases/clock_sram_detour.tcl > $(CLOCK_DIR)/bad/detour.log 2>&1
	! DESIGN_IN=$(CLOCK_DIR)/bad/cts_sram_detour.odb CLOCK_SDC=$(SDC_FUNC) STAGE_DIR=$(BUILD) \
	  $(PNR) scripts/clock_tree.tcl > $(CLOCK_DIR)/bad/clock_tree.txt 2>&1
	grep "CLOCK TREE FAIL" $(CLOCK_DIR)/bad/clock_tree.txt
	! DESIGN_IN=$(CLOCK_DIR)/bad/cts_sram_detour.odb CLOCK_SDC=$(SDC_FUNC) STAGE_DIR=$(BUILD) \
	  CLOCK_LEAD_CELLS='*u_mem_none' $(PNR) scripts/clock_tree.tcl > $(CLOCK_DIR)/bad/no_lead.txt 2>&1
	grep "^CLOCK TREE FAIL: cannot measure, no SRAM matches" $(CLOCK_DIR)/bad/no_lead.txt

# ----------------------------------------------------------------------------
# Capture cycle timing
# ----------------------------------------------------------------------------

SDC_CAPTURE     ?= constraints/capture.sdc
CAPTURE_DIR     ?= $(CHECK_OUT)/capture

.PHONY: capture_timing capture_timing_bad

# The scan capture cycle at the core period on the final layout with its
# extraction: setup at the slow corner, hold at the slow and fast ones.
capture_timing: $(CHECK_LAYOUT)
	@mkdir -p $(CAPTURE_DIR)
	ROUTER="$(PNR)" DESIGN_IN=$(CHECK_LAYOUT) CAPTURE_SPEF=$(CHECK_SPEF) \
	  CAPTURE_SDC=$(SDC_CAPTURE) tclsh scripts/capture_timing/capture_timing.tcl $(CAPTURE_DIR) \
	  | tee $(CAPTURE_DIR)/capture_timing.txt

# The same layout with 4 ns cut from the period must fail setup, and a
# missing extraction must stop the check.
capture_timing_bad: $(BUILD)/final.odb
	@mkdir -p $(CAPTURE_DIR)/bad
	! ROUTER="$(PNR)" DESIGN_IN=$(BUILD)/final.odb CAPTURE_SPEF=$(BUILD)/final.spef \
	  CAPTURE_SDC=tests/cases/capture_cut_period.sdc \
	  tclsh scripts/capture_timing/capture_timing.tcl $(CAPTURE_DIR)/bad > $(CAPTURE_DIR)/bad/cut_period.txt 2>&1
	tail -4 $(CAPTURE_DIR)/bad/cut_period.txt
	grep "^CAPTURE TIMING FAIL: setup slow -" $(CAPTURE_DIR)/bad/cut_period.txt
	! ROUTER="$(PNR)" DESIGN_IN=$(BUILD)/final.odb CAPTURE_SPEF=$(CAPTURE_DIR)/bad/missing.spef \
	  CAPTURE_SDC=$(SDC_CAPTURE) \
	  tclsh scripts/capture_timing/capture_timing.tcl $(CAPTURE_DIR)/bad > $(CAPTURE_DIR)/bad/missing.txt 2>&1
	cat $(CAPTURE_DIR)/bad/missing.txt
	grep "^CAPTURE TIMING FAIL: cannot check, cannot read" $(CAPTURE_DIR)/bad/missing.txt

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG  := signoff/$(TOP).toml
SIGNOFF_OUT     := build/signoff

.PHONY: signoff_function signoff_function_eco signoff_function_eco12 signoff_early signoff test

# Function checks on the RTL and bench.
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

signoff_function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

# The same on the patched RTL and bench of release 1.1.
signoff_function_eco: eco_src
	signoff run $(SIGNOFF_ECO) --only $(SIGNOFF_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_eco

# The same on the patched RTL and bench of release 1.2.
signoff_function_eco12: eco12_src
	signoff run $(SIGNOFF_ECO12) --only $(SIGNOFF_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_eco12

# Constraints and taps on the globally placed die, in every mode and corner.
signoff_early: $(BUILD)/global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/global.def --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

TIMING_DIR      ?= $(CHECK_OUT)/timing_reports
TIMING_LAYOUT   ?= $(CHECK_LAYOUT)
TIMING_SPEF     ?= $(CHECK_SPEF)
TIMING_SDCS     ?= $(SDC_FUNC) $(filter-out $(SDC_FUNC) %/common.sdc,$(SDC_ALL))
TIMING_MODES     = $(foreach sdc,$(TIMING_SDCS),$(basename $(notdir $(sdc))))
TIMING_CORNERS  ?= slow typ fast
TIMING_REPORT   := scripts/timing_report/timing_report.tcl
TIMING_SUMMARY  := scripts/timing_report/summary.tcl
PORT_NETS       := scripts/timing_report/port_nets.tcl

.PHONY: timing_reports timing_reports_bad

# Every mode of the constraints at every corner, one corner a session, on
# the final layout's parasitics without the nets outside the pads.
timing_reports: $(TIMING_LAYOUT) $(TIMING_SPEF)
	@mkdir -p $(TIMING_DIR)
	rm -f $(TIMING_DIR)/*.txt $(TIMING_DIR)/*.log
	tclsh $(PORT_NETS) $(TIMING_SPEF) $(TIMING_DIR)/core.spef
	for sdc in $(TIMING_SDCS); do \
	  mode=$$(basename $$sdc .sdc); \
	  for corner in $(TIMING_CORNERS); do \
	    DESIGN_IN=$(TIMING_LAYOUT) TIMING_SDC=$$sdc TIMING_SPEF=$(TIMING_DIR)/core.spef \
	      TIMING_CORNER=$$corner TIMING_REPORT=$(TIMING_DIR)/$${mode}_$$corner.txt \
	      $(PNR) $(TIMING_REPORT) > $(TIMING_DIR)/$${mode}_$$corner.log 2>&1 \
	      || tail -3 $(TIMING_DIR)/$${mode}_$$corner.log; \
	  done; \
	done
	layout="$(TIMING_LAYOUT) (DEF sha256 $$(sha256sum $(basename $(TIMING_LAYOUT)).def | cut -c1-12))"; \
	tclsh $(TIMING_SUMMARY) -dir $(TIMING_DIR) -modes "$(TIMING_MODES)" \
	  -corners "$(TIMING_CORNERS)" -layout "$$layout" -commit "$$(git describe --always --dirty)" \
	  -excerpt $(TIMING_DIR)/excerpt.rst | tee $(TIMING_DIR)/summary.txt

# A functional period of 9 ns, shorter than the vector SRAM's read, must
# fail on that path, a corner without a report must fail, and so must a
# figure that cannot be read, a scan-in path left untimed in the mode that
# must time them, and a port net that reaches the core.
TIMING_BAD      := $(TIMING_DIR)/bad
TIMING_BAD_SPEF := tests/cases/timing_port_net_core.spef

timing_reports_bad: $(TIMING_LAYOUT) $(TIMING_SPEF)
	rm -rf $(TIMING_BAD)
	mkdir -p $(TIMING_BAD)/constraints $(TIMING_BAD)/unread
	cp $(dir $(SDC_FUNC))common.sdc $(TIMING_BAD)/constraints/
	sed 's/^set core_period .*/set core_period 9.0/' $(SDC_FUNC) > $(TIMING_BAD)/constraints/func.sdc
	grep -q "^set core_period 9.0$$" $(TIMING_BAD)/constraints/func.sdc
	DESIGN_IN=$(TIMING_LAYOUT) TIMING_SDC=$(TIMING_BAD)/constraints/func.sdc TIMING_SPEF=$(TIMING_SPEF) \
	  TIMING_CORNER=slow TIMING_REPORT=$(TIMING_BAD)/func_slow.txt \
	  $(PNR) $(TIMING_REPORT) > $(TIMING_BAD)/func_slow.log 2>&1
	! tclsh $(TIMING_SUMMARY) -dir $(TIMING_BAD) -modes func -corners "slow fast" \
	  > $(TIMING_BAD)/summary.txt
	grep "func slow: sram_read_setup_ns -" $(TIMING_BAD)/summary.txt
	grep "func fast: no report" $(TIMING_BAD)/summary.txt
	grep "^TIMING REPORTS FAIL" $(TIMING_BAD)/summary.txt
	sed -e 's/^\(  hold_wns_ns  *\).*/\1n\/a/' -e 's/^\(  scan_in_timed  *\).*/\10/' \
	  $(TIMING_BAD)/func_slow.txt > $(TIMING_BAD)/unread/func_slow.txt
	! tclsh $(TIMING_SUMMARY) -dir $(TIMING_BAD)/unread -modes func -corners slow -scan func \
	  > $(TIMING_BAD)/unread/summary.txt
	grep "func slow: hold_wns_ns reads 'n/a'" $(TIMING_BAD)/unread/summary.txt
	grep "func slow: 0 of [1-9][0-9]* scan-in paths timed" $(TIMING_BAD)/unread/summary.txt
	grep "^TIMING REPORTS FAIL" $(TIMING_BAD)/unread/summary.txt
	! tclsh $(PORT_NETS) $(TIMING_BAD_SPEF) $(TIMING_BAD)/port_nets.spef > $(TIMING_BAD)/port_nets.txt
	grep "^PORT NETS FAIL: port net .* reaches \*5:D, not a pad" $(TIMING_BAD)/port_nets.txt

# ----------------------------------------------------------------------------
# Channel pad paths
# ----------------------------------------------------------------------------

PAD_DIR         ?= $(CHECK_OUT)/pad_paths
PAD_PATHS       := scripts/pad_paths/pad_paths.tcl
PAD_SUMMARY     := scripts/pad_paths/summary.tcl

.PHONY: pad_paths pad_paths_bad

# The wire from each channel pad to its register and the worst setup slack
# at the slow corner and hold at the fast one, in func, on the parasitics
# without the nets outside the pads.
pad_paths: $(TIMING_LAYOUT) $(TIMING_SPEF)
	@mkdir -p $(PAD_DIR)
	tclsh $(PORT_NETS) $(TIMING_SPEF) $(PAD_DIR)/core.spef
	for corner in slow fast; do \
	  DESIGN_IN=$(TIMING_LAYOUT) PAD_SDC=$(SDC_FUNC) PAD_SPEF=$(PAD_DIR)/core.spef PAD_CORNER=$$corner \
	    PAD_REPORT=$(PAD_DIR)/$$corner.tsv $(PNR) $(PAD_PATHS) > $(PAD_DIR)/$$corner.log 2>&1 \
	    || { tail -3 $(PAD_DIR)/$$corner.log; exit 1; }; \
	done
	tclsh $(PAD_SUMMARY) $(PAD_DIR)/slow.tsv $(PAD_DIR)/fast.tsv | tee $(PAD_DIR)/summary.txt

# The same layout at a functional period of 6 ns must fail setup at a pad.
pad_paths_bad: $(TIMING_LAYOUT) $(TIMING_SPEF)
	rm -rf $(PAD_DIR)/bad
	mkdir -p $(PAD_DIR)/bad/constraints
	cp $(dir $(SDC_FUNC))common.sdc $(PAD_DIR)/bad/constraints/
	sed 's/^set core_period .*/set core_period 6.0/' $(SDC_FUNC) > $(PAD_DIR)/bad/constraints/func.sdc
	grep -q "^set core_period 6.0$$" $(PAD_DIR)/bad/constraints/func.sdc
	tclsh $(PORT_NETS) $(TIMING_SPEF) $(PAD_DIR)/bad/core.spef
	for corner in slow fast; do \
	  DESIGN_IN=$(TIMING_LAYOUT) PAD_SDC=$(PAD_DIR)/bad/constraints/func.sdc PAD_SPEF=$(PAD_DIR)/bad/core.spef \
	    PAD_CORNER=$$corner PAD_REPORT=$(PAD_DIR)/bad/$$corner.tsv $(PNR) $(PAD_PATHS) > $(PAD_DIR)/bad/$$corner.log 2>&1; \
	done
	! tclsh $(PAD_SUMMARY) $(PAD_DIR)/bad/slow.tsv $(PAD_DIR)/bad/fast.tsv > $(PAD_DIR)/bad/summary.txt
	grep "^PAD PATHS FAIL: .*sample_g[0-3]\[[0-3]\] setup: -" $(PAD_DIR)/bad/summary.txt

# The kit's extra DRC rules, which a release run leaves out at this size,
# run once on the final layout in a --only drc run of their own: a copy of
# the configuration with them on and eight times the patience.
DRC_EXTRA_DIR   ?= $(CHECK_OUT)/drc_extra

.PHONY: drc_extra

drc_extra: $(CHECK_GDS)
	@mkdir -p $(DRC_EXTRA_DIR)
	sed -e 's/^extra_rules = false/extra_rules = true/' \
	  -e 's/^design  = .*/&\npatience = 8/' $(CHECK_CONFIG) > $(DRC_EXTRA_DIR)/extra.toml
	grep -q "^extra_rules = true" $(DRC_EXTRA_DIR)/extra.toml
	grep -q "^patience = 8" $(DRC_EXTRA_DIR)/extra.toml
	signoff run $(DRC_EXTRA_DIR)/extra.toml --only drc --out $(DRC_EXTRA_DIR)/signoff

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR       ?= $(CHECK_BUILD)/views
VIEWS_WORK      ?= $(CHECK_BUILD)/views_work
VIEW_CORNERS    := slow typ fast
VIEW_MODES      := $(filter-out common,$(basename $(notdir $(SDC_ALL))))
# keep: the parasitics view holds the nets between ports and pads
VIEWS_SPEF_PORTS ?=

.PHONY: views views_check views_bad

# The abstract in one session and each corner's timing model in a session
# of its own. The timing models are written from the parasitics without
# the nets outside the pads, as the timing reports read them, and so is the
# parasitics view unless VIEWS_SPEF_PORTS is keep. Note that the kept port
# nets carry the pad pins' extracted capacitance, which the pads' Liberty
# already gives them.
views: $(CHECK_LAYOUT) $(CHECK_GDS) $(FLOW_DIR)/views.tcl $(PORT_NETS)
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK) $(CHECK_BUILD)/logs
	tclsh $(PORT_NETS) $(CHECK_SPEF) $(VIEWS_WORK)/core.spef
	if [ "$(VIEWS_SPEF_PORTS)" = keep ]; then cp $(CHECK_SPEF) $(VIEWS_DIR)/$(TOP).spef; \
	else cp $(VIEWS_WORK)/core.spef $(VIEWS_DIR)/$(TOP).spef; fi
	DESIGN_IN=$(CHECK_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) $(PNR) $(FLOW_DIR)/views.tcl \
	  > $(CHECK_BUILD)/logs/views.log 2>&1
	for corner in $(VIEW_CORNERS); do \
	  DESIGN_IN=$(CHECK_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	    VIEW_CORNER=$$corner SDC_FILE=$(SDC_FUNC) SPEF_FILE=$(VIEWS_WORK)/core.spef \
	    $(PNR) $(FLOW_DIR)/views.tcl > $(CHECK_BUILD)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	DESIGN_IN=$(CHECK_LAYOUT) SDC_FILES= NETLIST_OUT=$(VIEWS_DIR)/$(TOP).v \
	  $(PNR) $(FLOW_DIR)/write_netlist.tcl > $(CHECK_BUILD)/logs/views_netlist.log 2>&1
	cp $(CHECK_GDS) $(VIEWS_DIR)/$(TOP).gds
	cp $(SDC_ALL) $(VIEWS_DIR)/
	$(MAKE) --no-print-directory views_check

# Each view must be there, not empty, and hold what integration reads.
views_check:
	@mkdir -p $(VIEWS_WORK)
	tclsh scripts/check_views.tcl -dir $(VIEWS_DIR) -top $(TOP) -corners "$(VIEW_CORNERS)" \
	  -modes "$(VIEW_MODES)" -def $(CHECK_DEF) $(if $(VIEWS_SPEF_PORTS),-port_nets $(VIEWS_SPEF_PORTS)) \
	  | tee $(VIEWS_WORK)/views.txt

# A copy of the views with an empty abstract, no fast timing model and
# parasitics without the port nets must fail the check that is told to
# find them.
views_bad:
	rm -rf $(VIEWS_WORK)/bad
	mkdir -p $(VIEWS_WORK)/bad/views
	for view in $(VIEWS_DIR)/*; do ln -s $$(realpath $$view) $(VIEWS_WORK)/bad/views/; done
	rm $(VIEWS_WORK)/bad/views/$(TOP).lef $(VIEWS_WORK)/bad/views/$(TOP)_fast.lib $(VIEWS_WORK)/bad/views/$(TOP).spef
	touch $(VIEWS_WORK)/bad/views/$(TOP).lef
	tclsh $(PORT_NETS) $(CHECK_SPEF) $(VIEWS_WORK)/bad/views/$(TOP).spef
	! $(MAKE) --no-print-directory views_check VIEWS_DIR=$(VIEWS_WORK)/bad/views \
	  VIEWS_WORK=$(VIEWS_WORK)/bad VIEWS_SPEF_PORTS=keep > $(VIEWS_WORK)/bad/check.log 2>&1
	grep "$(TOP).lef: empty" $(VIEWS_WORK)/bad/views.txt
	grep "$(TOP)_fast.lib: missing" $(VIEWS_WORK)/bad/views.txt
	grep "$(TOP).spef: 0 of [1-9][0-9]* ports have a net" $(VIEWS_WORK)/bad/views.txt
	grep "^VIEWS FAIL" $(VIEWS_WORK)/bad/views.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_DIR       ?= build/equiv/proof

.PHONY: equiv

$(BUILD)/global.v: $(BUILD)/global.odb $(FLOW_DIR)/write_netlist.tcl
	$(call run_stage,DESIGN_IN=$(BUILD)/global.odb SDC_FILES= NETLIST_OUT=$@ \
	  $(PNR) $(FLOW_DIR)/write_netlist.tcl,global_netlist)

# The last netlist of the CI flow against the RTL
equiv: $(BUILD)/global.v
	$(EQUIV_PROVE) $(EQUIV_DIR) $(TOP) $< $(BUILD)/stages $(RTL_FILES)

# Surviving mutants that no output shows, each proved on the units that its
# argument rests on. A synchronizer or gate enable reset to another value must
# be found different (exit 1).
EQUIV_MUTANT_DIR ?= build/equiv/mutants
HALT_HARNESS     := $(RTL_DIR)/reset_sync.sv $(RTL_DIR)/sync_bit.sv $(RTL_DIR)/sync_unit.sv \
                    tests/equivalent/halt_sync_harness.sv
GATE_HARNESS     := $(RTL_DIR)/reset_sync.sv $(RTL_DIR)/clock_gate.sv $(RTL_DIR)/clock_mux.sv \
                    $(RTL_DIR)/clk_rst.sv tests/equivalent/gate_enable_harness.sv
GATE_PROOF       := EQUIV_CLOCKS="clk rclk_w rclk_e spi_sck" EQUIV_CONSTANTS="test_mode: 0, scan_en: 0"

.PHONY: equiv_mutants equiv_mutants_bad

equiv_mutants:
	$(EQUIV_MUTANT) $(EQUIV_MUTANT_DIR)/halt_sync halt_sync_harness \
	  tests/equivalent/halt_sync_stage2_unreset.patch $(HALT_HARNESS)
	$(GATE_PROOF) $(EQUIV_MUTANT) $(EQUIV_MUTANT_DIR)/group_enable gate_enable_harness \
	  tests/equivalent/group_enable_unreset.patch $(GATE_HARNESS)

equiv_mutants_bad:
	status=0; $(EQUIV_MUTANT) $(EQUIV_MUTANT_DIR)/halt_sync_bad halt_sync_harness \
	  tests/cases/halt_sync_stage1_reset_low.patch $(HALT_HARNESS) || status=$$?; test $$status -eq 1
	status=0; $(GATE_PROOF) $(EQUIV_MUTANT) $(EQUIV_MUTANT_DIR)/group_enable_bad gate_enable_harness \
	  tests/cases/group_enable_reset_open.patch $(GATE_HARNESS) || status=$$?; test $$status -eq 1

# The project's own checks of what the sign-off command does not measure,
# the timing and power reports and the hand-off views, on the build that
# CHECK_BUILD names, then the gating share and the probe run on the final
# netlist that the scan check writes. Every part runs, and any failure
# fails at the end.
PROJECT_CHECKS  := clock_tree capture_timing scan_shift power_ratio power_reports reset_check \
                   timing_reports pad_paths views

define project_checks
	$(MAKE) -j1 -k --no-print-directory $(PROJECT_CHECKS) $(1) || status=1; \
	$(MAKE) --no-print-directory gating_share $(1) GATING_NETLIST=$(2) || status=1; \
	$(MAKE) --no-print-directory bench_probes_netlist $(1) PROBE_NETLIST=$(2) || status=1
endef

# The whole sign-off from a clean checkout, the three shipped dies of
# releases 1.4, 2.2 and 3.2 (flow/relayout.mk): the 1.0 die, whose outline,
# pins and pin order the two 3016 um dies keep, is laid out first, then the
# three parts side by side, each stage with its pinned thread count, with
# their supply straps; the three sign-off runs then stand side by side, each
# followed by its project checks. The checks of one die run one after
# another, since some read what an earlier one wrote (the scan netlist).
# Each earlier release keeps a target of its own (signoff_1_0 to
# signoff_3_1), which the whole sign-off and CI no longer run.
SIGNOFF_FLAGS   ?=
SIGNOFF_ECO     := signoff/$(TOP)_eco.toml
SIGNOFF_ECO12   := signoff/$(TOP)_eco12.toml
ECO_CHECK_OUT   := build/eco
ECO_CHECK_VARS  := CHECK_BUILD=$(BUILD_ECO) CHECK_OUT=$(ECO_CHECK_OUT) CHECK_RTL='$$(ECO_RTL_FILES)' \
                   CHECK_CONFIG=$(SIGNOFF_ECO) RESET_NETLIST=$(ECO_CHECK_OUT)/scan/netlist.v
ECO12_CHECK_OUT := build/eco12
ECO12_CHECK_VARS := CHECK_BUILD=$(BUILD_ECO12) CHECK_OUT=$(ECO12_CHECK_OUT) CHECK_RTL='$$(ECO12_RTL_FILES)' \
                   CHECK_CONFIG=$(SIGNOFF_ECO12) RESET_NETLIST=$(ECO12_CHECK_OUT)/scan/netlist.v

.PHONY: eco12_checks eco_checks checks_1_0 signoff_1_2 signoff_1_1 signoff_1_0 drc_extra_eco12

eco12_checks: eco12
	status=0; \
	$(call project_checks,$(ECO12_CHECK_VARS),$(ECO12_CHECK_OUT)/scan/netlist.v); \
	exit $$status

# The three sign-off runs stand side by side, each on a third of the cores.
SIGNOFF_CORES ?= 5

signoff:
	$(MAKE) --no-print-directory $(BUILD)/final.odb
	$(MAKE) --no-print-directory relayout_src
	$(MAKE) --no-print-directory -j 3 r14_straps r22_straps r32_straps
	$(MAKE) --no-print-directory -j 3 -k signoff_1_4 signoff_2_2 signoff_3_2 \
	  SIGNOFF_FLAGS='$(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)'

# The rebuilt layouts of releases 1.2, 2.0 and 3.0 must be the released
# ones, byte for byte, or the sign-off stops before its runs. The sums are
# those of clean rebuilds whose DEFs match the 12 digits in the release
# records (eco/straps.mk).
RELEASE_DEF_SUMS = \
  $(BUILD_ECO12)/final.def  1.2  $(RELEASE_1_2_SUM) \
  $(BUILD_100)/final.def    2.0  $(RELEASE_2_0_SUM) \
  $(BUILD_1K)/final.def     3.0  $(RELEASE_3_0_SUM)

# $(call check_release_sums,DEF RELEASE SUM ...)
define check_release_sums
	@set -- $(1); status=0; \
	while [ $$# -ge 3 ]; do \
	  sum=$$(sha256sum $$1 | cut -d' ' -f1); \
	  if [ "$$sum" = "$$3" ]; then echo "RELEASE $$2 LAYOUT PASS: $$1 (sha256 $$sum)"; \
	  else echo "RELEASE $$2 LAYOUT FAIL: $$1 has sha256 $$sum, release $$2 has $$3"; status=1; fi; \
	  shift 3; \
	done; \
	exit $$status
endef

.PHONY: release_layouts release_layouts_bad

release_layouts: $(BUILD_ECO12)/final.def $(BUILD_100)/final.def $(BUILD_1K)/final.def
	$(call check_release_sums,$(RELEASE_DEF_SUMS))

# A copy of the 2.0 layout with one more comment line must fail.
release_layouts_bad: $(BUILD_100)/final.def
	@mkdir -p $(CHECKS)/release_bad
	{ cat $(BUILD_100)/final.def; echo "# changed"; } > $(CHECKS)/release_bad/final.def
	! $(MAKE) --no-print-directory release_layouts_copy > $(CHECKS)/release_bad/check.log 2>&1
	grep "^RELEASE 2.0 LAYOUT FAIL: $(CHECKS)/release_bad/final.def has sha256" $(CHECKS)/release_bad/check.log

.PHONY: release_layouts_copy
release_layouts_copy:
	$(call check_release_sums,$(CHECKS)/release_bad/final.def 2.0 $(word 6,$(RELEASE_DEF_SUMS)))

# The 87.5 MHz grade alone: release 1.2's sign-off and project checks.
signoff_1_2: eco12
	status=0; \
	signoff run $(SIGNOFF_ECO12) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco12 || status=1; \
	$(MAKE) --no-print-directory eco12_checks || status=1; \
	exit $$status

# The kit's extra DRC rules on the 1.2 die, in a run of their own.
drc_extra_eco12: eco12
	$(MAKE) --no-print-directory drc_extra $(ECO12_CHECK_VARS)

# The same for release 1.1, on its own configuration.
eco_checks: eco
	status=0; \
	$(call project_checks,$(ECO_CHECK_VARS),$(ECO_CHECK_OUT)/scan/netlist.v); \
	exit $$status

signoff_1_1: eco
	status=0; \
	signoff run $(SIGNOFF_ECO) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco || status=1; \
	$(MAKE) --no-print-directory eco_checks || status=1; \
	exit $$status

# The same for release 1.0 alone, on its own configuration.
checks_1_0: finish
	status=0; \
	$(call project_checks,,$(SCAN_DIR)/netlist.v); \
	exit $$status

signoff_1_0: finish
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory checks_1_0 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI runs in two lanes side by side, each target on its pinned threads: the
# 1.x dies in one, the 100 MHz die and the 1024-line part in the other. The
# sources that both lanes read are made first, one after another.
TEST_TARGETS_1  ?= signoff_function signoff_function_eco signoff_function_eco12 ci equiv equiv_mutants \
                   signoff_early gating_share reset_check bench_probes eco_bench eco_bench_bad eco12_bench \
                   eco12_bench_bad r14_ci
TEST_TARGETS_2  ?= grade_100_ci grade_100_early grade_100_equiv grade_100_bench_locked \
                   signoff_bench_1k part_1k_ci part_1k_floorplan_bad part_1k_early part_1k_equiv \
                   relayout_bench relayout_bench_bad r22_ci r32_ci
TEST_LOGS       := build/test

# $(call test_lane,TARGETS)
define test_lane
for target in $(1); do \
  echo "=== $$target"; \
  if $(MAKE) --no-print-directory $$target; then echo "=== $$target passed"; \
  else echo "=== $$target FAILED"; fi; \
done
endef

test:
	@rm -rf $(TEST_LOGS)
	@mkdir -p $(TEST_LOGS)
	$(MAKE) --no-print-directory eco_src eco12_src grade_100_src part_1k_src relayout_src
	@( $(call test_lane,$(TEST_TARGETS_1)) ) > $(TEST_LOGS)/lane_1.log 2>&1 & \
	( $(call test_lane,$(TEST_TARGETS_2)) ) > $(TEST_LOGS)/lane_2.log 2>&1 & \
	wait; \
	cat $(TEST_LOGS)/lane_1.log $(TEST_LOGS)/lane_2.log; \
	expected=$$(echo $(TEST_TARGETS_1) $(TEST_TARGETS_2) | wc -w); \
	pass=$$(cat $(TEST_LOGS)/lane_*.log | grep -c '^=== [a-z0-9_]* passed$$'); \
	failed=$$(cat $(TEST_LOGS)/lane_*.log | sed -n 's/^=== \([a-z0-9_]*\) FAILED$$/\1/p' | tr '\n' ' '); \
	[ -z "$$failed" ] || echo "failed: $$failed"; \
	echo "$$pass passed, $$((expected - pass)) failed"; \
	test $$pass -eq $$expected
