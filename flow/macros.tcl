# ============================================================================
# macros.tcl    SRAM placement, halos and root clock gates
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db] getDbuPerMicron]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set placed_macros {}
foreach {pattern orientation x y} $macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed_macros $inst
}

foreach inst [$block getInsts] {
  if {[$inst isBlock] && [lsearch -exact $placed_macros $inst] < 0} {
    error "macro [$inst getName] has no place in the settings"
  }
}

# Rows are cut around each macro, so that nothing is placed in its halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
  if {[string match $root_gates [$inst getName]]
      && [[$inst getMaster] getName] in $root_gate_masters} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "no root clock gate matches $root_gates"
}
set gates [lsort -command {apply {{a b} {
  string compare [$a getName] [$b getName]
}}} $gates]

# The gates stand side by side in one row, centred on the clk pad.
set clock_box [[pad_of_port $block clk] getBBox]
set clock_x   [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set core      [$block getCoreArea]
set row_y     ""
foreach row [$block getRows] {
  set box    [$row getBBox]
  set height [[$row getSite] getHeight]
  if {[$box yMin] == [$core yMin] + $root_gate_row * $height
      && [$box xMin] <= $clock_x && [$box xMax] >= $clock_x} {
    set row_y  [$box yMin]
    set orient [$row getOrient]
    set site   [[$row getSite] getWidth]
    set row_x  [$box xMin]
  }
}
if {$row_y eq ""} {
  error "no row $root_gate_row above the clk pad"
}

set pitch  [expr {round($root_gate_pitch * $dbu / $site) * $site}]
set gate_x [expr {$clock_x - [llength $gates] * $pitch / 2}]
set gate_x [expr {$row_x + ($gate_x - $row_x) / $site * $site}]
foreach inst $gates {
  $inst setOrient $orient
  $inst setLocation $gate_x $row_y
  $inst setPlacementStatus FIRM
  set gate_x [expr {$gate_x + $pitch}]
}
