# ============================================================================
# report_mode.tcl    placement timing of a further mode
# ============================================================================

set design_in $::env(DESIGN_IN)
source $::env(FLOW_DIR)/load.tcl

set mode $::env(REPORT_MODE)
estimate_parasitics -placement

set file [open $::env(STAGE_DIR)/reports/place_$mode.txt w]
puts $file [format "%-34s %12s" figure value]
puts $file [format "%-34s %12.3f" "setup WNS, slow (ns)" [worst_slack -max -corner slow]]
puts $file [format "%-34s %12.3f" "setup TNS, slow (ns)" [total_negative_slack -max -corner slow]]
close $file

report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
  > $::env(STAGE_DIR)/reports/place_${mode}_checks.txt
