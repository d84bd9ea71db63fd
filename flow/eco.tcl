# ============================================================================
# eco.tcl    last hold repair on the routed die in every repair mode
# ============================================================================
#
# The routing stage repairs on extracted wires with the functional mode and
# the repair modes in view. Where the final extraction still finds hold
# short of the margin in any of them, this stage repairs it once more, with
# the fill cells taken out and laid again. Else the database passes
# unchanged.

set ::clock_tree_built 1
set design_in $::env(DESIGN_IN)
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
read_repair_modes

set block   [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

proc worst_hold {} {
  set slack {}
  foreach scene [sta::get_scenes] {
    lappend slack [worst_slack -min -scene [$scene name]]
  }
  return [tcl::mathfunc::min {*}$slack]
}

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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set before [worst_hold]
set setup_before [worst_slack -max -scene slow]
set cells_before [logic_cells $block]

if {$before < $hold_margin} {
  remove_fillers
  flow_repair_extracted $eco_repair_rounds $hold_margin $limit_margin \
    $platform/rcx_patterns.rules $route_time_limit
  filler_placement $fill_cells
  check_placement
  global_connect
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

set file [open $reports/eco_hold.txt w]
puts $file [format "%-34s %12.3f" "hold, all scenes, before (ns)" $before]
puts $file [format "%-34s %12.3f" "hold, all scenes, after (ns)" [worst_hold]]
puts $file [format "%-34s %12.3f" "func setup, slow, before (ns)" $setup_before]
puts $file [format "%-34s %12.3f" "func setup, slow, after (ns)" [worst_slack -max -scene slow]]
puts $file [format "%-34s %12d" "cells added" [expr {[logic_cells $block] - $cells_before}]]
close $file
puts [read [open $reports/eco_hold.txt]]

write_db  $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def
