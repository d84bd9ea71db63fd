# ============================================================================
# netlist.tcl    database of the synthesized netlist
# ============================================================================

set design_in $::env(DESIGN_IN)
source $::env(FLOW_DIR)/load.tcl

file mkdir $::env(STAGE_DIR)/reports
write_db $::env(STAGE_DIR)/synth.odb
source $::env(FLOW_DIR)/report_gating.tcl

# A DEF needs a die, so the netlist gets one of the planned size. The
# floorplan stage starts again from the netlist.
initialize_floorplan -site $site -die_area [list 0 0 $die_size $die_size] \
  -core_area [list {*}$core_origin [expr {$die_size - [lindex $core_origin 0]}] \
  [expr {$die_size - [lindex $core_origin 1]}]]
write_def $::env(STAGE_DIR)/synth.def
