# ============================================================================
# pnr_setup.tcl    router settings sourced at the start of each stage
# ============================================================================

# The effort is pinned, so that a change of the router's default does not
# change a layout.
set_effort normal
