# ============================================================================
# summary.tcl    timing reports of every mode and corner judged
# ============================================================================
#
# Usage: tclsh summary.tcl -dir DIR -modes LIST -corners LIST
#          [-main MODE] [-scan MODE] [-layout FILE] [-commit ID] [-excerpt FILE.rst]

array set option {-dir "" -modes "" -corners "" -main func -scan shift -layout "" -commit "" -excerpt ""}
foreach {name given} $argv {
  if {![info exists option($name)]} {
    puts "TIMING REPORTS FAIL: unknown option $name"
    exit 2
  }
  set option($name) $given
}
foreach name {-dir -modes -corners} {
  if {$option($name) eq ""} {
    puts "TIMING REPORTS FAIL: $name is not given"
    exit 2
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Slacks, which fail when negative, and the other figures. A named path may
# be absent in a mode whose case analysis removes it, but never in the main
# mode. The scan-in paths may be false in any mode but scan shift, where
# every one must be timed.
set slack_figures {
  setup_wns_ns hold_wns_ns
  next_address_setup_ns next_address_hold_ns
  sram_address_setup_ns sram_address_hold_ns
  sram_read_setup_ns faillog_read_setup_ns
  sram_din_setup_ns sram_din_hold_ns
  sram_bist_setup_ns sram_bist_hold_ns
  scan_in_setup_ns scan_in_hold_ns
  slew_core_slack capacitance_core_slack fanout_core_slack
}
set other_figures {
  setup_tns_ns hold_tns_ns setup_failing_endpoints hold_failing_endpoints
  clk_insertion_ns clk_skew_ns scan_in_endpoints scan_in_timed
}
set named_figures {
  next_address_setup_ns next_address_hold_ns sram_address_setup_ns
  sram_address_hold_ns sram_read_setup_ns faillog_read_setup_ns
  sram_din_setup_ns sram_din_hold_ns sram_bist_setup_ns sram_bist_hold_ns
}
set scan_in_figures {scan_in_setup_ns scan_in_hold_ns}

proc cell {mode corner name {form %+.3f}} {
  global value
  if {![info exists value($mode,$corner,$name)]} {
    return "missing"
  }
  set number $value($mode,$corner,$name)
  if {[string is double -strict $number]} {
    return [format $form $number]
  }
  return $number
}

set misses {}
array set value {}
array set text {}
foreach mode $option(-modes) {
  foreach corner $option(-corners) {
    set report [file join $option(-dir) ${mode}_$corner.txt]
    if {![file readable $report]} {
      lappend misses "$mode $corner: no report $report"
      continue
    }
    set file [open $report]
    set text($mode,$corner) [read $file]
    close $file
    if {![regexp "\nTIMING REPORT WRITTEN $mode $corner\n*$" $text($mode,$corner)]} {
      lappend misses "$mode $corner: report $report is not complete"
      continue
    }
    foreach line [split $text($mode,$corner) "\n"] {
      if {[regexp {^  ([a-z0-9_]+)\s+(\S+)$} $line -> name number]} {
        set value($mode,$corner,$name) $number
      }
    }
    foreach name [concat $slack_figures $other_figures] {
      if {![info exists value($mode,$corner,$name)]} {
        lappend misses "$mode $corner: no figure $name"
        continue
      }
      set number $value($mode,$corner,$name)
      if {$number eq "none" && $name in $named_figures && $mode ne $option(-main)} {
        continue
      }
      if {$number eq "none" && $name in $scan_in_figures && $mode ne $option(-scan)} {
        continue
      }
      if {![string is double -strict $number]} {
        lappend misses "$mode $corner: $name reads '$number'"
        continue
      }
      if {$name in $slack_figures && $number < 0} {
        lappend misses "$mode $corner: $name $number"
      }
      if {[string match *_failing_endpoints $name] && $number > 0} {
        lappend misses "$mode $corner: $name $number"
      }
    }
    set reached [cell $mode $corner scan_in_endpoints %d]
    set timed [cell $mode $corner scan_in_timed %d]
    if {![string is integer -strict $reached] || $reached == 0} {
      lappend misses "$mode $corner: no scan-in path reached"
    } elseif {$mode eq $option(-scan) && $timed ne $reached} {
      lappend misses "$mode $corner: $timed of $reached scan-in paths timed"
    }
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# A grid table of reStructuredText, from a header row and data rows.
proc grid {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach entry $row {
      set width [string length $entry]
      if {[llength $widths] <= $column} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule "+"
  set head "+"
  foreach width $widths {
    append rule [string repeat - [expr {$width + 2}]] +
    append head [string repeat = [expr {$width + 2}]] +
  }
  set lines [list $rule]
  set first 1
  foreach row $rows {
    set line "|"
    foreach entry $row width $widths {
      append line " [format %-${width}s $entry] |"
    }
    lappend lines $line [expr {$first ? $head : $rule}]
    set first 0
  }
  join $lines "\n"
}

set slack_rows [list [list mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
set named_rows [list [list mode corner "next addr. setup" hold "SRAM addr. setup" hold \
  "SRAM read" "fail-log read" "SRAM data setup" hold "SRAM BIST setup" hold]]
set scan_in_rows [list [list mode corner "scan-in paths" timed setup hold]]
set clock_rows [list [list mode corner "clk insertion" "clk skew" "slew slack" \
  "capacitance slack"]]
foreach mode $option(-modes) {
  foreach corner $option(-corners) {
    lappend slack_rows [list $mode $corner [cell $mode $corner setup_wns_ns] \
      [cell $mode $corner setup_tns_ns] [cell $mode $corner hold_wns_ns] \
      [cell $mode $corner hold_tns_ns]]
    lappend named_rows [list $mode $corner [cell $mode $corner next_address_setup_ns] \
      [cell $mode $corner next_address_hold_ns] [cell $mode $corner sram_address_setup_ns] \
      [cell $mode $corner sram_address_hold_ns] [cell $mode $corner sram_read_setup_ns] \
      [cell $mode $corner faillog_read_setup_ns] [cell $mode $corner sram_din_setup_ns] \
      [cell $mode $corner sram_din_hold_ns] [cell $mode $corner sram_bist_setup_ns] \
      [cell $mode $corner sram_bist_hold_ns]]
    lappend scan_in_rows [list $mode $corner [cell $mode $corner scan_in_endpoints %d] \
      [cell $mode $corner scan_in_timed %d] [cell $mode $corner scan_in_setup_ns] \
      [cell $mode $corner scan_in_hold_ns]]
    lappend clock_rows [list $mode $corner [cell $mode $corner clk_insertion_ns %.3f] \
      [cell $mode $corner clk_skew_ns %.3f] [cell $mode $corner slew_core_slack] \
      [cell $mode $corner capacitance_core_slack]]
  }
}

puts [grid $slack_rows]
puts [grid $named_rows]
puts [grid $scan_in_rows]
puts [grid $clock_rows]

# ----------------------------------------------------------------------------
# Excerpt
# ----------------------------------------------------------------------------

# Sections of a report, by their numbered title, for the excerpt.
proc section {mode corner number} {
  global text
  if {![info exists text($mode,$corner)]} {
    return "  (no report)"
  }
  set lines {}
  set inside 0
  foreach line [split $text($mode,$corner) "\n"] {
    if {[regexp {^([0-9]+) [A-Z]} $line -> title]} {
      set inside [expr {$title == $number}]
      continue
    }
    if {$inside && ![string match ---* $line] && [string trim $line] ne ""} {
      lappend lines $line
    }
  }
  join $lines "\n"
}

if {$option(-excerpt) ne ""} {
  set main $option(-main)
  set slow [lindex $option(-corners) 0]
  set fast [lindex $option(-corners) end]
  set out [open $option(-excerpt) w]
  puts $out "Written by scripts/timing_report/summary.tcl from the reports in"
  puts $out "``$option(-dir)``, at commit ``$option(-commit)``, on the layout"
  puts $out "``$option(-layout)``. Times are in ns."
  puts $out ""
  puts $out "The worst slacks of each mode and corner are listed in the following table."
  puts $out ""
  puts $out [grid $slack_rows]
  puts $out ""
  puts $out "The named paths' worst slacks over the four groups are listed in the"
  puts $out "following table. The next address runs from the sync unit's match-wait"
  puts $out "decision to the vector SRAM's A_ADDR and A_MEN, the SRAM address from any"
  puts $out "register to them, and a read from the SRAM's clock through A_DOUT. The"
  puts $out "SRAM data paths end at the vector SRAM's A_DIN pins, and the BIST paths at"
  puts $out "its A_BIST_ADDR, A_BIST_DIN, A_BIST_WEN, A_BIST_REN, A_BIST_MEN and"
  puts $out "A_BIST_EN pins. None marks a path that the mode's case analysis removes."
  puts $out ""
  puts $out [grid $named_rows]
  puts $out ""
  puts $out "The scan-in paths run from the sample pins to the SCD pins of the chains'"
  puts $out "first flops. The following table counts the SCD pins reached and those"
  puts $out "with a timed path, and gives the worst slacks. None marks a mode whose"
  puts $out "exceptions hold every one of them false."
  puts $out ""
  puts $out [grid $scan_in_rows]
  puts $out ""
  puts $out "Clock insertion and skew of clk over its register and SRAM clock pins,"
  puts $out "and the least slack of the core's slew and capacitance limits, are listed"
  puts $out "in the following table."
  puts $out ""
  puts $out [grid $clock_rows]
  foreach {corner number heading} [list $slow 2 "worst setup paths" $fast 3 "worst hold paths" \
      $slow 5 "named paths" $fast 5 "named paths" $slow 6 "port budgets" \
      $fast 6 "port budgets" $slow 7 "clocks" $fast 7 "clocks" $slow 8 "limits"] {
    puts $out ""
    puts $out "Mode $main, $corner corner, $heading:"
    puts $out ""
    puts $out "::"
    puts $out ""
    puts $out [section $main $corner $number]
  }
  close $out
}

if {[llength $misses] > 0} {
  foreach miss $misses {
    puts "  $miss"
  }
  puts "TIMING REPORTS FAIL: [llength $misses] misses in modes $option(-modes)\
    at corners $option(-corners)"
  exit 1
}
puts "TIMING REPORTS PASS: modes $option(-modes) at corners\
  $option(-corners), no negative slack"
