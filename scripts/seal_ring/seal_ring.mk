# ============================================================================
# seal_ring.mk    the kit's seal ring rules on the whole die and on cut-outs
# ============================================================================
#
# Included by the Makefile after the GDS step, whose KIT_KLAYOUT it reads.
#
# seal_ring runs the kit's DRC script with its sealring table alone on the
# whole die (CHECK_GDS), and wants every rule of the table in the report and
# no marker: Seal.n among them, which wants the seal ring enclosed by an
# unbroken Passiv ring. It then cuts the four corners of the die, and of the
# kit's seal ring alone (SEAL_RING_ALONE, which the GDS step draws for the
# die's size), runs the same table on each cut, and wants the die's Seal.n
# markers in each cut to be those of the ring alone: a cut-out breaks the
# Passiv ring, so Seal.n marks the seal ring in every cut, and markers that
# the ring alone has not would be the die's own.

SEAL_DIR        ?= $(CHECK_OUT)/seal_ring
SEAL_GDS        ?= $(CHECK_GDS)
SEAL_RING_ALONE ?= $(BUILD)/sealring.gds
SEAL_CHECK      := scripts/seal_ring/seal_ring.py
SEAL_CUT_UM     := 150
SEAL_THREADS    := 4
SEAL_KIT_DRC    := $(KIT_KLAYOUT)/tech/drc/run_drc.py
SEAL_CORNERS    := ll lr ul ur
# A 10 um break in the south side of the Passiv ring, which runs from
# 25.0 to 29.2 um above the die's lower edge on every outline
SEAL_GAP_BOX    := 1000 20 1010 35

# $(call seal_table,GDS,DIR): the kit's sealring table on GDS; the report is
# DIR.lyrdb, the run's messages DIR.log. A run with markers exits 1, so the
# script's exit status is written down and the report is judged; a run that
# writes no report leaves no DIR.lyrdb, which fails the check.
seal_table = rm -rf $(2) $(2).lyrdb && mkdir -p $(2) && \
  { run=0; python3 $(SEAL_KIT_DRC) --path=$(1) --table=sealring --run_dir=$(2) --mp=1 \
      --density_thr=$(SEAL_THREADS) --disable_extra_rules > $(2).log 2>&1 || run=$$?; \
    echo "exit status $$run" >> $(2).log; \
    cp $(2)/*_sealring.lyrdb $(2).lyrdb || true; }

.PHONY: seal_ring seal_ring_bad

seal_ring: $(SEAL_GDS) $(SEAL_RING_ALONE)
	@mkdir -p $(SEAL_DIR)
	$(call seal_table,$(SEAL_GDS),$(SEAL_DIR)/whole)
	python3 $(SEAL_CHECK) cut $(SEAL_GDS) $(SEAL_CUT_UM) $(SEAL_DIR)/die_cuts
	python3 $(SEAL_CHECK) cut $(SEAL_RING_ALONE) $(SEAL_CUT_UM) $(SEAL_DIR)/ring_cuts
	for kind in die ring; do for corner in $(SEAL_CORNERS); do \
	  $(call seal_table,$(SEAL_DIR)/$${kind}_cuts/$$corner.gds,$(SEAL_DIR)/$${kind}_cuts/$$corner); \
	done; done
	status=0; \
	python3 $(SEAL_CHECK) whole $(IMAGE_NAME) $(SEAL_DIR)/whole.lyrdb > $(SEAL_DIR)/seal_ring.txt || status=1; \
	python3 $(SEAL_CHECK) cuts $(IMAGE_NAME) $(SEAL_DIR)/die_cuts $(SEAL_DIR)/ring_cuts >> $(SEAL_DIR)/seal_ring.txt || status=1; \
	cat $(SEAL_DIR)/seal_ring.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# A broken Passiv ring, cuts matched to the wrong corners, no report, and a
# report without the sealring table
# ----------------------------------------------------------------------------

SEAL_BAD_DIR := $(SEAL_DIR)/bad

seal_ring_bad: seal_ring
	@mkdir -p $(SEAL_BAD_DIR)/shifted
	python3 $(SEAL_CHECK) gap $(SEAL_GDS) $(SEAL_GAP_BOX) $(SEAL_BAD_DIR)/gap.gds
	$(call seal_table,$(SEAL_BAD_DIR)/gap.gds,$(SEAL_BAD_DIR)/gap)
	! python3 $(SEAL_CHECK) whole gap $(SEAL_BAD_DIR)/gap.lyrdb > $(SEAL_BAD_DIR)/gap.txt
	cat $(SEAL_BAD_DIR)/gap.txt
	grep "^SEAL RING FAIL: gap: the kit's sealring table on the whole die has markers: Seal.n [1-9]" \
	  $(SEAL_BAD_DIR)/gap.txt
	cp $(SEAL_DIR)/ring_cuts/lr.lyrdb $(SEAL_BAD_DIR)/shifted/ll.lyrdb
	cp $(SEAL_DIR)/ring_cuts/ur.lyrdb $(SEAL_BAD_DIR)/shifted/lr.lyrdb
	cp $(SEAL_DIR)/ring_cuts/ll.lyrdb $(SEAL_BAD_DIR)/shifted/ul.lyrdb
	cp $(SEAL_DIR)/ring_cuts/ul.lyrdb $(SEAL_BAD_DIR)/shifted/ur.lyrdb
	! python3 $(SEAL_CHECK) cuts shifted $(SEAL_DIR)/die_cuts $(SEAL_BAD_DIR)/shifted > $(SEAL_BAD_DIR)/shifted.txt
	cat $(SEAL_BAD_DIR)/shifted.txt
	grep "^SEAL RING CUTS FAIL: shifted: the die's corner cuts have Seal.n markers" $(SEAL_BAD_DIR)/shifted.txt
	! python3 $(SEAL_CHECK) whole missing $(SEAL_BAD_DIR)/missing.lyrdb > $(SEAL_BAD_DIR)/missing.txt
	grep "^SEAL RING FAIL: cannot check, no report $(SEAL_BAD_DIR)/missing.lyrdb" $(SEAL_BAD_DIR)/missing.txt
	rm -rf $(SEAL_BAD_DIR)/passiv && mkdir -p $(SEAL_BAD_DIR)/passiv
	python3 $(SEAL_KIT_DRC) --path=$(SEAL_DIR)/die_cuts/ll.gds --table=passiv --run_dir=$(SEAL_BAD_DIR)/passiv \
	  --mp=1 --density_thr=$(SEAL_THREADS) --disable_extra_rules > $(SEAL_BAD_DIR)/passiv.log 2>&1 || true
	cp $(SEAL_BAD_DIR)/passiv/*_passiv.lyrdb $(SEAL_BAD_DIR)/passiv.lyrdb
	! python3 $(SEAL_CHECK) whole passiv $(SEAL_BAD_DIR)/passiv.lyrdb > $(SEAL_BAD_DIR)/passiv.txt
	grep "^SEAL RING FAIL: cannot check, .* has no Seal.n rule: the sealring table did not run" \
	  $(SEAL_BAD_DIR)/passiv.txt

# ----------------------------------------------------------------------------
# The kit's full decks on two corner cuts, as a record
# ----------------------------------------------------------------------------

# Every table of the kit's DRC script, main and extra rules, on the
# lower-left and lower-right cuts that seal_ring writes, and their markers
# by kind: the whole cut (a density judged over the cut), on the cut's
# edge, or clear of it. It prints no verdict and is not among the checks.
SEAL_DECKS_DIR := $(SEAL_DIR)/full_decks

.PHONY: seal_ring_decks

seal_ring_decks: seal_ring
	for corner in ll lr; do \
	  rm -rf $(SEAL_DECKS_DIR)/$$corner && mkdir -p $(SEAL_DECKS_DIR)/$$corner; \
	  run=0; python3 $(SEAL_KIT_DRC) --path=$(SEAL_DIR)/die_cuts/$$corner.gds --run_dir=$(SEAL_DECKS_DIR)/$$corner \
	    --mp=2 --density_thr=2 > $(SEAL_DECKS_DIR)/$$corner.log 2>&1 || run=$$?; \
	  echo "exit status $$run" >> $(SEAL_DECKS_DIR)/$$corner.log; \
	done
	python3 $(SEAL_CHECK) decks $(IMAGE_NAME) $(SEAL_DIR)/die_cuts $(SEAL_DECKS_DIR) | tee $(SEAL_DECKS_DIR)/decks.txt

# EdgeSeal and Passiv of the die against the kit's seal ring alone, as a
# record with no verdict.
.PHONY: seal_ring_layers

seal_ring_layers: $(SEAL_GDS) $(SEAL_RING_ALONE)
	@mkdir -p $(SEAL_DIR)
	python3 $(SEAL_CHECK) layers $(IMAGE_NAME) $(SEAL_GDS) $(SEAL_RING_ALONE) | tee $(SEAL_DIR)/layers.txt
