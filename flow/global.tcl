# ============================================================================
# global.tcl    global placement and scan stitching
# ============================================================================

set design_in $::env(DESIGN_IN)
source $::env(FLOW_DIR)/load.tcl

file mkdir $::env(STAGE_DIR)/reports

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

set placer_options [concat -density $place_density -timing_driven \
  -routability_driven $::env(PLACER_OPTIONS)]

global_placement {*}$placer_options

# ----------------------------------------------------------------------------
# Scan chains and second placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_stitch.tcl

global_placement -incremental {*}$placer_options

# Cells added since the grid was built join the supply nets.
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/global.odb
write_def $::env(STAGE_DIR)/global.def
