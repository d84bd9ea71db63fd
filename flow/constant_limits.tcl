# ============================================================================
# constant_limits.tcl    slew and load limits of nets held constant
# ============================================================================
#
# Sourced by cts.tcl once the tree is built, where a part sets
# constant_limit_ports. Case analysis holds those ports' nets constant in
# every mode, so timing gives them no slew and repair never sees their
# limits, while the sign-off judges every net. Their limits are repaired
# here with the case lifted, and the cells that drive them are kept from
# later resizing.

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

unset_case_analysis [get_ports $constant_limit_ports]
estimate_parasitics -placement
repair_design -slew_margin $limit_margin -cap_margin $limit_margin

# the new buffers, and every driver in the ports' fan-out up to the first
# cell that is not a buffer or inverter
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend kept $inst
  }
}
set pending {}
foreach port $constant_limit_ports {
  lappend pending [[[pad_of_port $block $port] findITerm p2c] getNet]
}
set seen {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]} {
      lappend kept $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set kept [lsort -unique [lmap inst $kept {$inst getName}]]
if {[llength $kept] > 0} {
  set_dont_touch [get_cells $kept]
}

# The case analysis comes back with the constraints.
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late  [expr {1.0 + $ocv_derate}]
puts "constant limits: [llength $kept] cells kept on the nets of $constant_limit_ports"
