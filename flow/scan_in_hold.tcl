# ============================================================================
# scan_in_hold.tcl    shift hold cells on the scan-in branches
# ============================================================================
#
# Sourced by cts.tcl once the tree is built, where a grade sets
# scan_in_hold. Each chain's first SCD pin shares its sample pad's net with
# the capture flop's D pin, which the functional mode times against the
# returned clock. Hold repair would delay that net where it is shared, so
# the shift hold of the scan-in paths is met here first, with delay cells
# in front of each SCD pin alone.

proc shift_hold_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -scene $::scan_in_hold_scene]
  if {[llength $paths] == 0} {
    error "scan_in_hold: no shift hold path ends at [get_full_name $pin]"
  }
  get_property [lindex $paths 0] slack
}

set hold_lines {}
foreach port [lsort [lmap port [get_ports $scan_in_ports] {get_full_name $port}]] {
  set pad  [pad_of_port $block $port]
  set net  [[$pad findITerm p2c] getNet]

  # SCD pins on the pad net, behind buffers at most
  set pending [list $net]
  set scan_pins {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend scan_pins $iterm
      } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }

  foreach iterm $scan_pins {
    set inst [$iterm getInst]
    set pin  [sta::find_pin "[$inst getName]/SCD"]
    set box  [$inst getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set before [shift_hold_slack $pin]
    set cells 0
    while {[shift_hold_slack $pin] < $hold_margin && $cells < $scan_in_hold_cells} {
      insert_buffer -buffer_cell $scan_in_hold_cell -load_pins $pin -location $location \
        -buffer_name scan_in_hold -net_name scan_in_hold
      estimate_parasitics -placement
      incr cells
    }
    lappend hold_lines [format "%-14s %-50s %8.3f %8.3f %4d" $port [$inst getName] $before \
      [shift_hold_slack $pin] $cells]
  }
}

set file [open $reports/cts_scan_in_hold.txt w]
puts $file "# shift hold slack (ns) of each scan-in SCD pin, before and after its delay cells"
puts $file [format "%-14s %-50s %8s %8s %4s" port flop before after cells]
foreach line $hold_lines {
  puts $file $line
}
close $file
puts [read [open $reports/cts_scan_in_hold.txt]]
