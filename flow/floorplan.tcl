# ============================================================================
# floorplan.tcl    die, pads, macros, scan flops and power grid
# ============================================================================

set design_in $::env(DESIGN_IN)
source $::env(FLOW_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set dbu        [[ord::get_db] getDbuPerMicron]
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
lassign $core_origin core_x0 core_y0
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_size $die_size] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

lassign $track_pitch track_x track_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Pad ring, macros, scan flops, guides and grid
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/pads.tcl
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/guides.tcl
source $::env(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
