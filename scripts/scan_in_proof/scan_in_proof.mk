# ============================================================================
# scan_in_proof.mk    scan-in false path proof targets
# ============================================================================
#
# Included by the Makefile after tools/tools.mk, which names the router.

SCAN_IN_DIR    ?= $(CHECK_OUT)/scan_in_proof
SCAN_IN_LIST   ?= $(CHECK_BUILD)/scan_chains.tcl
SCAN_IN_BAD    := $(SCAN_IN_DIR)/bad
SCAN_IN_ENV     = SDC_FILES=$(SDC_FUNC) CHAIN_LIST=$(SCAN_IN_LIST) CHAIN_REPORT=$(CHECK_CHAINS)

.PHONY: scan_in_proof scan_in_proof_bad

# ----------------------------------------------------------------------------
# Proof on the final layout
# ----------------------------------------------------------------------------

scan_in_proof: $(CHECK_LAYOUT)
	@mkdir -p $(SCAN_IN_DIR)
	DESIGN_IN=$(CHECK_LAYOUT) $(SCAN_IN_ENV) \
	  $(PNR) scripts/scan_in_proof.tcl | tee $(SCAN_IN_DIR)/scan_in_proof.txt

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

# A gate in front of chain 5's SCE pin must fail (b), chain 2's SCD moved
# onto its D net must fail (a), and a missing chain report must stop it.
scan_in_proof_bad: $(CHECK_LAYOUT)
	@mkdir -p $(SCAN_IN_BAD)
	DESIGN_IN=$(CHECK_LAYOUT) CHAIN_LIST=$(SCAN_IN_LIST) DESIGN_OUT=$(SCAN_IN_BAD)/sce_logic.odb \
	  $(PNR) tests/cases/scan_in_sce_logic.tcl > $(SCAN_IN_BAD)/sce_logic.log 2>&1
	! DESIGN_IN=$(SCAN_IN_BAD)/sce_logic.odb $(SCAN_IN_ENV) \
	  $(PNR) scripts/scan_in_proof.tcl > $(SCAN_IN_BAD)/sce_logic.txt 2>&1
	grep "^SCAN-IN PROOF FAIL: (b) chain 5 SCE passes " $(SCAN_IN_BAD)/sce_logic.txt
	DESIGN_IN=$(CHECK_LAYOUT) CHAIN_LIST=$(SCAN_IN_LIST) DESIGN_OUT=$(SCAN_IN_BAD)/scd_logic.odb \
	  $(PNR) tests/cases/scan_in_scd_logic.tcl > $(SCAN_IN_BAD)/scd_logic.log 2>&1
	! DESIGN_IN=$(SCAN_IN_BAD)/scd_logic.odb $(SCAN_IN_ENV) \
	  $(PNR) scripts/scan_in_proof.tcl > $(SCAN_IN_BAD)/scd_logic.txt 2>&1
	grep "^SCAN-IN PROOF FAIL: .*(a) sample_g1\[0\] reaches no SCD pin" $(SCAN_IN_BAD)/scd_logic.txt
	! DESIGN_IN=$(CHECK_LAYOUT) $(SCAN_IN_ENV) CHAIN_REPORT=$(SCAN_IN_BAD)/no_report.txt \
	  $(PNR) scripts/scan_in_proof.tcl > $(SCAN_IN_BAD)/missing.txt 2>&1
	grep "^SCAN-IN PROOF FAIL: cannot check, no file" $(SCAN_IN_BAD)/missing.txt
