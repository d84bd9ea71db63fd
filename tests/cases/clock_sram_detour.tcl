# ============================================================================
# clock_sram_detour.tcl    layout copy with one SRAM clock detoured
# ============================================================================

read_db $::env(DESIGN_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

set sram [$block findInst u_core.u_group1.u_mem_faillog.u_sram]
if {$sram eq "NULL"} {
  error "no fail-log SRAM in group 1"
}

# ----------------------------------------------------------------------------
# Detour
# ----------------------------------------------------------------------------

# Three small buffers take A_CLK of the SRAM to the far side of the core and
# back. A_BIST_CLK stays on the tree, so the two pins of one macro differ.
set clock_pin [$sram findITerm A_CLK]
set net       [$clock_pin getNet]
set core      [$block getCoreArea]
set box       [$sram getBBox]
set near_x    [$box xMin]
set far_x     [expr {[$core xMax] + [$core xMin] - $near_x}]
set y         [$box yMin]

$clock_pin disconnect
set master [$db findMaster sg13g2_buf_1]
set index 0
foreach x [list $near_x $far_x $near_x] {
  set buffer [odb::dbInst_create $block $master "clock_detour_$index"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_detour_$index"]
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
$clock_pin connect $net

write_db $::env(DESIGN_OUT).odb
write_def $::env(DESIGN_OUT).def
