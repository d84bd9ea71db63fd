# ============================================================================
# scan_in_scd_logic.tcl    layout copy with one scan-in on another net
# ============================================================================

read_db $::env(DESIGN_IN)
source $::env(CHAIN_LIST)
set block [ord::get_db_block]

set head [$block findInst [lindex $scan_chain(2) 0]]
if {$head eq "NULL"} {
  error "chain 2 has no first flop in $::env(DESIGN_IN)"
}

# ----------------------------------------------------------------------------
# Scan input moved
# ----------------------------------------------------------------------------

# Chain 2's first flop takes SCD from its own reset net, and the delay
# cells behind sample_g1[0] are left with no load.
set scan_input [$head findITerm SCD]
$scan_input disconnect
$scan_input connect [[$head findITerm RESET_B] getNet]

write_db $::env(DESIGN_OUT)
