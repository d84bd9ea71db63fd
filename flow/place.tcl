# ============================================================================
# place.tcl    repair, legal placement and placement timing
# ============================================================================

set design_in $::env(DESIGN_IN)
source $::env(FLOW_DIR)/load.tcl

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement

# Cells added since the grid was built join the supply nets.
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def

source $::env(FLOW_DIR)/report_place.tcl
