# ============================================================================
# bench.mk    release 1.1 bench runs on the patched RTL
# ============================================================================

ECO_BENCH_DIR   := $(BUILD_ECO)/bench
ECO_BAD_DIR     := $(BUILD_ECO)/bench_bad
ECO_LATE_PATCH  := tests/cases/fail_mask_one_cycle_late.patch
ECO_TESTS       := workload match_wait loops secded spi_busy resets phase one_group idle bist test_mode \
                   fail_mask

# BENCH_SOURCES and RESET_MODELS are set further down the Makefile.
ECO_BENCH_FILES  = $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))
ECO_LATE_RTL     = $(patsubst $(RTL_DIR)/%,$(ECO_BAD_DIR)/late/$(RTL_DIR)/%,$(RTL_FILES))

# $(call eco_run,RTL_FILES,TEST,LOG)
eco_run          = $(call sim_bench,ixworth_tb,$(RESET_MODELS),$(1) $(ECO_BENCH_FILES),1) +test=$(2) > $(3) 2>&1

.PHONY: eco_bench eco_bench_bad

# ----------------------------------------------------------------------------
# Every bench run
# ----------------------------------------------------------------------------

eco_bench: eco_src
	@mkdir -p $(ECO_BENCH_DIR)
	@failed=0; \
	for test in $(ECO_TESTS); do \
	  $(call eco_run,$(ECO_RTL_FILES),$$test,$(ECO_BENCH_DIR)/$$test.log) || true; \
	  if tail -1 $(ECO_BENCH_DIR)/$$test.log | grep -q "^BENCH PASS"; then echo "test=$$test passed"; \
	  else echo "test=$$test failed, see $(ECO_BENCH_DIR)/$$test.log"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# test=fail_mask must fail on the 1.0 RTL, which ignores the mask, and on a
# copy of the patched RTL whose mask reaches the fail register one cycle
# late.
eco_bench_bad: eco_src
	rm -rf $(ECO_BAD_DIR)
	mkdir -p $(ECO_BAD_DIR)/late
	cp -r $(ECO_SRC)/$(RTL_DIR) $(ECO_BAD_DIR)/late/
	patch -s -p1 -d $(ECO_BAD_DIR)/late < $(ECO_LATE_PATCH)
	! $(call eco_run,$(RTL_FILES),fail_mask,$(ECO_BAD_DIR)/frozen.log)
	grep "^BENCH FAIL fail pin 1 at edge [0-9]* = m+[0-9]*, expected 0" $(ECO_BAD_DIR)/frozen.log
	! $(call eco_run,$(ECO_LATE_RTL),fail_mask,$(ECO_BAD_DIR)/late.log)
	grep "^BENCH FAIL fail pin 0 at edge [0-9]* = m+1, expected 1" $(ECO_BAD_DIR)/late.log
