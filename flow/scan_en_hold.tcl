# ============================================================================
# scan_en_hold.tcl    shift hold delay at the root of the scan_en tree
# ============================================================================
#
# Sourced by cts.tcl once the tree is built, where a part sets scan_en_hold.
# With scan_en timed in shift, its hold at the fast corner falls short by
# about the clock insertion at every SE and SCE pin. Hold repair would pad
# the tree at its leaves, so delay cells go in once, right after the pad,
# where each delays the whole tree.

proc scan_en_hold_slack {} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -scene $::scan_en_hold_scene]
  if {[llength $paths] == 0} {
    error "scan_en_hold: no shift hold path starts at scan_en"
  }
  get_property [lindex $paths 0] slack
}

set pad     [pad_of_port $block scan_en]
set pad_net [[$pad findITerm p2c] getNet]

# the first cell of the tree, beside which the chain stands
set first {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    set first [$iterm getInst]
    break
  }
}
if {$first eq ""} {
  error "scan_en_hold: the scan_en pad drives no cell"
}
set box      [$first getBBox]
set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]

set before [scan_en_hold_slack]
set chain  {}
while {[scan_en_hold_slack] < $hold_margin && [llength $chain] < $scan_en_hold_cells} {
  lappend chain [insert_buffer -buffer_cell $scan_en_hold_cell -net [$pad_net getName] -location $location \
    -buffer_name scan_en_hold -net_name scan_en_hold]
  estimate_parasitics -placement
}
if {[llength $chain] > 0} {
  set_dont_touch $chain
}

set file [open $reports/cts_scan_en_hold.txt w]
puts $file "# shift hold slack (ns) of scan_en at the fast corner, before and after its delay cells"
puts $file [format "%-10s %8s %8s %6s" port before after cells]
puts $file [format "%-10s %8.3f %8.3f %6d" scan_en $before [scan_en_hold_slack] [llength $chain]]
close $file
puts [read [open $reports/cts_scan_en_hold.txt]]
