# ============================================================================
# report_gating.tcl    share of flops behind a working clock gate
# ============================================================================

set block [ord::get_db_block]

# A gate whose enable is tied high never stops its clock and does not count.
# Gates that the RTL instantiates sit in wrappers as u_cell, and the others
# are inferred by synthesis.
proc gated_clock {iterm} {
  global clock_gate_masters
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $clock_gate_masters} {
      set enable [[$inst findITerm GATE] getNet]
      set tied 0
      if {$enable ne "NULL"} {
        foreach pin [$enable getITerms] {
          if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        return 1
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

set flops 0
set gated 0
set inferred 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {$name in $clock_gate_masters && ![string match *.u_cell [$inst getName]]} {
    incr inferred
  }
  if {[$master isSequential] && $name ni $clock_gate_masters && [$inst findITerm CLK] ne "NULL"} {
    incr flops
    incr gated [gated_clock [$inst findITerm CLK]]
  }
}

set file [open $::env(STAGE_DIR)/reports/clock_gating.txt w]
puts $file [format "%-34s %8s" figure value]
puts $file [format "%-34s %8d" "flops" $flops]
puts $file [format "%-34s %8d" "flops behind a working gate" $gated]
puts $file [format "%-34s %7.1f%%" "share" [expr {$flops ? 100.0 * $gated / $flops : 0}]]
puts $file [format "%-34s %8d" "inferred clock gates" $inferred]
close $file
puts [read [open $::env(STAGE_DIR)/reports/clock_gating.txt]]
