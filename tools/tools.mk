# ============================================================================
# tools.mk    tool commands and options of the flow
# ============================================================================
#
# The Makefile names the steps by what they do (synthesis, router, simulator,
# equivalence), and this file says which program runs each and how.

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_THREADS  := 4
SYNTH          := gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Router
# ----------------------------------------------------------------------------

PNR_THREADS    := 8
PNR            := laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_HOOK       := tools/hooks/pnr_setup.tcl
PLACER_OPTIONS := -random_seed 1

# ----------------------------------------------------------------------------
# Simulator and equivalence
# ----------------------------------------------------------------------------

SIM            := poppy sim
EQUIV          := eqcheck --config
