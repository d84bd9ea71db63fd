# ============================================================================
# report_timing.tcl    timing, limits and size after a layout stage
# ============================================================================
#
# The stage sets stage and reports before it sources this file.

set block [ord::get_db_block]
set dbu   [[ord::get_db] getDbuPerMicron]

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

set cells     0
set cell_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isFiller]} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
}

# ----------------------------------------------------------------------------
# Timing and limits
# ----------------------------------------------------------------------------

# Failing pins of one limit, counted apart for the core and for the pad
# side (the pads' outside pins and the ports). The board load on the
# outputs lies beyond the pads' Liberty limits by design, and the board
# driver of each input sees the bond pad's capacitance.
proc violations {kind scene} {
  set block [ord::get_db_block]
  with_output_to_variable text [list report_check_types -violators -$kind -corner $scene]
  set core 0
  set outside 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      continue
    }
    set inst [$block findInst [lindex [split $pin /] 0]]
    if {[string first / $pin] < 0
        || ($inst ne "NULL" && [string match PAD* [[$inst getMaster] getType]])} {
      incr outside
    } else {
      incr core
    }
  }
  list $core $outside
}

set file [open $reports/${stage}_summary.txt w]
puts $file [format "%-34s %12s" figure value]
puts $file [format "%-34s %12d" "standard cells" $cells]
puts $file [format "%-34s %12.0f" "cell area (um2)" $cell_area]
puts $file [format "%-34s %12.0f" "filler area (um2)" $fill_area]
foreach corner {slow fast} {
  puts $file [format "%-34s %12.3f" "setup WNS, $corner (ns)" [worst_slack -max -corner $corner]]
  puts $file [format "%-34s %12.3f" "setup TNS, $corner (ns)" [total_negative_slack -max -corner $corner]]
  puts $file [format "%-34s %12.3f" "hold WNS, $corner (ns)" [worst_slack -min -corner $corner]]
  puts $file [format "%-34s %12.3f" "hold TNS, $corner (ns)" [total_negative_slack -min -corner $corner]]
}
foreach {kind label} {max_slew slew max_capacitance capacitance max_fanout fanout} {
  lassign [violations $kind slow] core outside
  puts $file [format "%-34s %12d" "$label violations, core" $core]
  puts $file [format "%-34s %12d" "$label violations, pad side" $outside]
}
close $file

# Setup and hold paths at each corner
foreach corner {slow fast} {
  set file $reports/${stage}_timing_$corner.txt
  report_checks -path_delay max -corner $corner -group_path_count $path_report_count \
    -sort_by_slack -fields {fanout capacitance slew} > $file
  report_checks -path_delay min -corner $corner -group_path_count $path_report_count \
    -sort_by_slack -fields {fanout capacitance slew} >> $file
  report_check_types -violators -max_slew -max_capacitance -max_fanout -corner $corner >> $file
}

puts [read [open $reports/${stage}_summary.txt]]
