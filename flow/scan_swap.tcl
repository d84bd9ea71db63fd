# ============================================================================
# scan_swap.tcl    every flop to its scan twin, test enables to scan_en
# ============================================================================
#
# SCD stays open until the chains are stitched after the first global
# placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_net [[[pad_of_port $block $scan_enable_port] findITerm p2c] getNet]

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

array set twin_of $scan_twins
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists twin_of($master_name)]} {
    continue
  }
  set twin [$db findMaster $twin_of($master_name)]
  set name [$inst getName]
  set placement [list [$inst getPlacementStatus] [$inst getOrient] {*}[$inst getLocation]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable_net
  lassign $placement status orient x y
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

# ----------------------------------------------------------------------------
# Inferred clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers. They are held
# open in shift, so that every flop sees the shift clock.
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_gate_masters} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} {
    $test_enable connect $scan_enable_net
    incr opened
    continue
  }
  set tied 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $tie_low_master} {
      set tied 1
    }
  }
  if {$tied} {
    $test_enable disconnect
    $test_enable connect $scan_enable_net
    incr opened
  }
}

# Tie cells left without a load go.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_low_master} {
    continue
  }
  set net [[$inst findITerm L_LO] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts "scan: $opened inferred clock gates opened by $scan_enable_port"
