# ============================================================================
# report_place.tcl    size, utilization and worst paths of a placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db] getDbuPerMicron]

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

set cells        0
set buffers      0
set flops        0
set gates        0
set lockup_cells 0
set cell_area    0.0
set macro_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isCore]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
    incr buffers
  }
  if {$name in $scan_masters} {
    incr flops
  }
  if {$name in $scan_gate_masters} {
    incr gates
  }
  if {$name eq $lockup_master} {
    incr lockup_cells
  }
}
set core        [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set setup_slack [worst_slack -max -corner slow]
set setup_tns   [total_negative_slack -max -corner slow]
set hold_slack  [worst_slack -min -corner fast]

set file [open $reports/place_summary.txt w]
puts $file [format "%-34s %12s" figure value]
puts $file [format "%-34s %12d" "standard cells" $cells]
puts $file [format "%-34s %12d" "buffers and inverters" $buffers]
puts $file [format "%-34s %12d" "scan flops" $flops]
puts $file [format "%-34s %12d" "clock gates" $gates]
puts $file [format "%-34s %12d" "lockup latches" $lockup_cells]
puts $file [format "%-34s %12.0f" "cell area (um2)" $cell_area]
puts $file [format "%-34s %12.0f" "macro area (um2)" $macro_area]
puts $file [format "%-34s %12.1f" "utilization (%)" $utilization]
puts $file [format "%-34s %12.3f" "setup WNS, slow (ns)" $setup_slack]
puts $file [format "%-34s %12.3f" "setup TNS, slow (ns)" $setup_tns]
puts $file [format "%-34s %12.3f" "hold WNS, fast, ideal clocks (ns)" $hold_slack]
close $file

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# For each of the worst endpoints: the cells passed after the launch, and the
# share of the data path that lies in wires rather than in cells.
set file [open $reports/place_paths.txt w]
puts $file [format "%8s %6s %6s  %-50s %s" slack depth wire startpoint endpoint]
set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack \
  -group_path_count $path_report_count -endpoint_path_count 1]
foreach path_end [lrange $paths 0 [expr {$path_report_count - 1}]] {
  set depth  -1
  set wire   0.0
  set last   ""
  set first  ""
  foreach point [get_property $path_end points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$first eq ""} {
      set first $arrival
    }
    if {$last ne "" && [sta::pin_direction $pin] eq "input"} {
      set wire [expr {$wire + $arrival - $last}]
    }
    if {[sta::pin_direction $pin] eq "output"} {
      incr depth
    }
    set last $arrival
  }
  set total [expr {$last - $first}]
  set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
  puts $file [format "%8.3f %6d %5.0f%%  %-50s %s" [get_property $path_end slack] \
    [expr {max($depth, 0)}] $share \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $file

report_checks -path_delay max -corner slow -group_path_count $path_report_count \
  -sort_by_slack -fields {fanout capacitance slew} > $reports/place_checks.txt

puts [read [open $reports/place_summary.txt]]
puts [read [open $reports/place_paths.txt]]
