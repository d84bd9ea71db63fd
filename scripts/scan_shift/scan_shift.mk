# ============================================================================
# scan_shift.mk    scan shift simulation targets
# ============================================================================
#
# Included by the Makefile after tools/tools.mk, which names the router.

SCAN_DIR       ?= $(CHECK_OUT)/scan
SCAN_DESIGN    ?= $(CHECK_LAYOUT)
SCAN_REPORT    ?= $(CHECK_CHAINS)
SCAN_LIST      ?= $(CHECK_BUILD)/scan_chains.tcl
SCAN_BAD_DIR   := $(SCAN_DIR)/bad

.PHONY: scan_shift scan_shift_bad

# ----------------------------------------------------------------------------
# Shift through every chain
# ----------------------------------------------------------------------------

scan_shift: $(SCAN_DESIGN)
	@mkdir -p $(SCAN_DIR)
	DESIGN_IN=$(SCAN_DESIGN) NETLIST_OUT=$(SCAN_DIR)/netlist.v \
	  SDC_FILES= $(PNR) $(FLOW_DIR)/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1
	tclsh scripts/scan_shift/scan_shift.tcl $(SCAN_DIR)/netlist.v $(SCAN_REPORT) $(SCAN_DIR) \
	  | tee $(SCAN_DIR)/scan_shift.txt

# ----------------------------------------------------------------------------
# Broken chains
# ----------------------------------------------------------------------------

# Chains 2 and 5 crossed and chain 6 cut must fail those three chains alone.
scan_shift_bad:
	@mkdir -p $(SCAN_BAD_DIR)
	DESIGN_IN=$(SCAN_DESIGN) CHAIN_LIST=$(SCAN_LIST) DESIGN_OUT=$(SCAN_BAD_DIR)/broken.odb \
	  $(PNR) tests/cases/scan_links_broken.tcl > $(SCAN_BAD_DIR)/broken.log 2>&1
	DESIGN_IN=$(SCAN_BAD_DIR)/broken.odb NETLIST_OUT=$(SCAN_BAD_DIR)/netlist.v \
	  SDC_FILES= $(PNR) $(FLOW_DIR)/write_netlist.tcl > $(SCAN_BAD_DIR)/write_netlist.log 2>&1
	! tclsh scripts/scan_shift/scan_shift.tcl $(SCAN_BAD_DIR)/netlist.v $(SCAN_REPORT) $(SCAN_BAD_DIR) \
	  > $(SCAN_BAD_DIR)/scan_shift.txt 2>&1
	cat $(SCAN_BAD_DIR)/scan_shift.txt
	test $$(grep -c -E '^[256] .* FAIL$$' $(SCAN_BAD_DIR)/scan_shift.txt) -eq 3
	grep "^SCAN SHIFT FAIL: 3 of 8 chains" $(SCAN_BAD_DIR)/scan_shift.txt
