# ============================================================================
# scan_in_sce_logic.tcl    layout copy with a gate on one SCE pin
# ============================================================================

read_db $::env(DESIGN_IN)
source $::env(CHAIN_LIST)
set db    [ord::get_db]
set block [ord::get_db_block]

set head [$block findInst [lindex $scan_chain(5) 0]]
if {$head eq "NULL"} {
  error "chain 5 has no first flop in $::env(DESIGN_IN)"
}

# ----------------------------------------------------------------------------
# Gate in front of SCE
# ----------------------------------------------------------------------------

# Chain 5's first flop takes SCE from an AND of its old SCE net and its own
# reset net, so that another net than scan_en can hold it.
set enable [$head findITerm SCE]
set old_net [$enable getNet]
set gate    [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_in_bad_gate]
set new_net [odb::dbNet_create $block scan_in_bad_enable]

$enable disconnect
$enable connect $new_net
[$gate findITerm A] connect $old_net
[$gate findITerm B] connect [[$head findITerm RESET_B] getNet]
[$gate findITerm X] connect $new_net

lassign [$head getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED

write_db $::env(DESIGN_OUT)
