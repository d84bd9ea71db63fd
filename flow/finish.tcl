# ============================================================================
# finish.tcl    final checks, database, DEF and timing
# ============================================================================

set ::clock_tree_built 1
set design_in $::env(DESIGN_IN)
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

check_placement
set wiring_faults  [check_wiring]
set antenna_faults [check_antennas -report_file $reports/final_antennas.txt]
detailed_route -check_only -output_drc $reports/final_drc.rpt

set markers 0
set file [open $reports/final_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $file

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Both are written ahead of extraction, which drops the router's patches.
write_db  $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The rules hold one model, which serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
read_spef  $::env(STAGE_DIR)/final.spef

set clock_report $reports/final_clock.txt
source $::env(FLOW_DIR)/report_clock.tcl
set stage final
source $::env(FLOW_DIR)/report_timing.tcl

set file [open $reports/final_summary.txt a]
puts $file [format "%-34s %12d" "router DRC markers" $markers]
puts $file [format "%-34s %12d" "antenna violations" $antenna_faults]
puts $file [format "%-34s %12d" "wiring faults" $wiring_faults]
close $file
puts [read [open $reports/final_summary.txt]]
