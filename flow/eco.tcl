# ============================================================================
# eco.tcl    scan shift hold repair on the routed die
# ============================================================================
#
# The stage reads the routed database with the shift constraints alone. The
# routing stage has met hold in the functional mode and on the scan inputs,
# so what is left here are the shift mode's own paths: rst_n, which the
# shift mode times against clk at the SPI shift flops that the functional
# mode clocks from spi_sck, and any scan link that a functional repair did
# not see. Those are repaired on extracted wires, with the fill cells taken
# out and laid again. Where shift hold is met, the database passes unchanged.

set ::clock_tree_built 1
set design_in $::env(DESIGN_IN)
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

proc shift_hold {} {
  set slack {}
  foreach corner {slow fast} {
    lappend slack [worst_slack -min -corner $corner]
  }
  return [tcl::mathfunc::min {*}$slack]
}

# The scan inputs' hold in shift was repaired in the routing stage, where
# the functional bound on the same pins limited the delay it added. Here no
# functional constraint is read, so their nets, from each scan-in pad
# through its buffers and delay cells, are left as they are.
set held_nets 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port "sample_g[expr {$chain / 2}]\[[expr {$chain % 2}]\]"
  set pending [list [[[pad_of_port $block $port] findITerm p2c] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    $net setDoNotTouch 1
    incr held_nets
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isCore]} {
        continue
      }
      set name [$master getName]
      if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}
puts "eco: $held_nets scan input nets held"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set before [shift_hold]
proc logic_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      incr count
    }
  }
  return $count
}
set cells_before [logic_cells $block]

if {$before < $hold_margin} {
  remove_fillers
  flow_repair_extracted 1 $hold_margin $limit_margin \
    $platform/rcx_patterns.rules $route_time_limit
  filler_placement $fill_cells
  check_placement
  global_connect
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
set after [shift_hold]

set file [open $reports/eco_shift.txt w]
puts $file [format "%-34s %12.3f" "shift hold before (ns)" $before]
puts $file [format "%-34s %12.3f" "shift hold after (ns)" $after]
puts $file [format "%-34s %12d" "cells added" [expr {[logic_cells $block] - $cells_before}]]
close $file
puts [read [open $reports/eco_shift.txt]]

write_db  $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def
