# ============================================================================
# scan_links_broken.tcl    layout copy with crossed and cut chain links
# ============================================================================

read_db $::env(DESIGN_IN)
source $::env(CHAIN_LIST)
set block [ord::get_db_block]

proc scan_input {chain position} {
  upvar #0 scan_chain scan_chain block block
  set inst [$block findInst [lindex $scan_chain($chain) $position]]
  if {$inst eq "NULL"} {
    error "chain $chain has no flop at position $position"
  }
  return [$inst findITerm SCD]
}

# ----------------------------------------------------------------------------
# Crossed links
# ----------------------------------------------------------------------------

# The 200th flops of chains 2 and 5 trade scan inputs, so that each chain
# carries the other's bits from there on at about its own length.
set first       [scan_input 2 200]
set second      [scan_input 5 200]
set first_net   [$first getNet]
set second_net  [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# ----------------------------------------------------------------------------
# Cut link
# ----------------------------------------------------------------------------

# The 300th flop of chain 6 loses its scan input, which then floats.
[scan_input 6 300] disconnect

write_db $::env(DESIGN_OUT)
