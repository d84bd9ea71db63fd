# ============================================================================
# bist.sdc    memory BIST mode constraints
# ============================================================================

source [file join [file dirname [info script]] func.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The BIST enable register is held set, so that the memories' BIST ports and
# the March compare in each group are timed alone, as while the test runs.
set_case_analysis 1 [get_pins {u_core.u_mbist.bist_en_q*/Q}]
