# ============================================================================
# power_reports.tcl    power reports of the three workloads
# ============================================================================

proc cannot_report {message} {
  puts "POWER REPORTS FAIL: cannot report, $message"
  exit 2
}

set reuse 0
if {[lindex $argv 0] eq "-reuse"} {
  set reuse 1
  set argv [lrange $argv 1 end]
}
if {[llength $argv] != 3} {
  puts "usage: tclsh power_reports.tcl ?-reuse? WORKLOADS WORK_DIR REPORT_DIR"
  exit 2
}
lassign $argv workload_list work_dir report_dir
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set ratio_list $root/scripts/power_ratio/workloads.txt

foreach name {ROUTER DESIGN_IN POWER_SPEF POWER_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_report "$name is not set"
  }
}
foreach input [list $workload_list $ratio_list $::env(DESIGN_IN) $::env(POWER_SPEF) $::env(POWER_CONFIG)] {
  if {![file readable $input]} {
    cannot_report "cannot read $input"
  }
}

file mkdir $report_dir

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The specification's supply: five core pads of each rail, a static drop at
# 1.25 times full-load power, and sources as wide as the core ring.
set supply_pads  5
set power_scale  1.25
set source_um    15.0
set scope        ixworth_tb/ixworth_tb/dut
set trace_dut    ixworth_tb.ixworth_tb.dut

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------

# The power check's workload, window figures, corner, mode and sources, and
# the drop limit of the included limits file.
set config [read_text $::env(POWER_CONFIG)]
regsub -all -line {#.*$} $config "" config

proc section {text header} {
  set start [string first "\n$header\n" "\n$text"]
  if {$start < 0} {
    return ""
  }
  set body [string range $text [expr {$start + [string length $header]}] end]
  if {[regexp -indices -line {^\[} $body match]} {
    set body [string range $body 0 [expr {[lindex $match 0] - 1}]]
  }
  return $body
}

proc setting {text key} {
  if {[regexp -line "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $text -> value]} {
    return $value
  }
  return ""
}

set power_section [section $config {[power]}]
if {$power_section eq ""} {
  cannot_report "$::env(POWER_CONFIG) has no \[power\] section"
}
set workload_test [setting $power_section workload]
set from_figure   [setting $power_section from_ns]
set to_figure     [setting $power_section to_ns]
if {$workload_test ne "test=workload" || $from_figure ne "power_from_ns" || $to_figure ne "power_to_ns"} {
  cannot_report "the power check's workload '$workload_test' and window '$from_figure' to '$to_figure'\
    are not the bench's test=workload and power_from_ns to power_to_ns"
}

# default corner: the typical one; default mode: the first
set corner [setting $power_section corner]
if {$corner eq ""} {
  foreach {match name} [regexp -all -inline -line {^\s*name\s*=\s*"(typ_[^"]*)"} $config] {
    set corner $name
  }
}
if {$corner eq ""} {
  cannot_report "no typical corner in $::env(POWER_CONFIG)"
}
if {![regexp {^typ_([0-9]+)p([0-9]+)V_} $corner -> whole fraction]} {
  cannot_report "no supply voltage in the corner name $corner"
}
set supply_v [expr {double("$whole.$fraction")}]

set mode [setting $power_section mode]
set modes [regexp -all -inline {\[\[mode\]\]\s*\nname\s*=\s*"([^"]+)"\s*\nsdc\s*=\s*\["([^"]+)"\]} $config]
if {[llength $modes] == 0} {
  cannot_report "no mode with one SDC in $::env(POWER_CONFIG)"
}
set sdc ""
foreach {match name file} $modes {
  if {$mode eq "" || $mode eq $name} {
    set mode $name
    set sdc $file
    break
  }
}
if {$sdc eq "" || ![file readable $sdc]} {
  cannot_report "no readable SDC for mode '$mode'"
}

set sources {}
set net ""
foreach line [split $power_section \n] {
  if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net]} {
    continue
  }
  if {$net ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\],?\s*$} $line -> layer x y]} {
    lappend sources [list $net $layer $x $y]
  } elseif {[string trim $line] eq "]"} {
    set net ""
  }
}
foreach net {VDD VSS} {
  set count [llength [lsearch -all -index 0 $sources $net]]
  if {$count != $supply_pads} {
    cannot_report "$::env(POWER_CONFIG) gives $count sources of $net, not $supply_pads"
  }
}

set limits_file [setting $config include]
if {$limits_file eq "" || ![file readable $limits_file]} {
  cannot_report "no readable limits file in $::env(POWER_CONFIG)"
}
set limits_text [read_text $limits_file]
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits_text -> limit_full_pct]} {
  cannot_report "$limits_file has no ir_drop_pct"
}
set limit_pct [expr {$limit_full_pct * $power_scale}]

# The clock period of the bench runs, where BENCH_PERIOD sets one
set period ""
if {[info exists ::env(BENCH_PERIOD)]} {
  set period [string trim $::env(BENCH_PERIOD)]
}

# ----------------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------------

# One line per workload: name and the groups that run, or '-' for none.
# The bench test, run log and trace are the power ratio check's.
set workloads {}
foreach line [split [read_text $workload_list] \n] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    cannot_report "$workload_list: '$line' is not name, groups"
  }
  lassign $line name groups
  dict set workloads $name running [expr {$groups eq "-" ? {} : [split $groups ,]}]
}
foreach line [split [read_text $ratio_list] \n] {
  set line [string trim [regsub {#.*} $line ""]]
  if {[llength $line] == 4 && [dict exists $workloads [lindex $line 0]]} {
    lassign $line name test log activity
    dict set workloads $name test $test
    dict set workloads $name log $work_dir/$log
    dict set workloads $name activity $work_dir/$activity
  }
}
set order {full one_group idle}
foreach name $order {
  if {![dict exists $workloads $name test]} {
    cannot_report "no $name workload in both $workload_list and $ratio_list"
  }
}
if {[dict get $workloads full test] ne [lindex [split $workload_test =] 1]} {
  cannot_report "the full-load run is test=[dict get $workloads full test], not the power check's $workload_test"
}

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

# The power ratio check runs the bench on the netlist and checks each trace
# against its run's window. Traces of the current bench are kept.
set runs_log $report_dir/bench_runs.log
set option [expr {$reuse ? "-reuse" : "-keep"}]
set env(POWER_SDC) $sdc
if {[catch {exec tclsh $root/scripts/power_ratio/power_ratio.tcl $option -runs $ratio_list $work_dir \
      > $runs_log 2>@1}]} {
  cannot_report "the bench runs failed: [lindex [split [string trim [read_text $runs_log]] \n] end]"
}

foreach name $order {
  set text [read_text [dict get $workloads $name log]]
  if {![regexp -line "^FIGURE $from_figure (\[0-9\]+)" $text -> from]
      || ![regexp -line "^FIGURE $to_figure (\[0-9\]+)" $text -> to]} {
    cannot_report "$name: no window in [dict get $workloads $name log]"
  }
  dict set workloads $name window [list $from $to]
}

# ----------------------------------------------------------------------------
# Trace counts and power
# ----------------------------------------------------------------------------

# Runs commands side by side, each with its output in its own log.
proc run_together {commands} {
  set channels {}
  foreach {command log} $commands {
    lappend channels [open |[list {*}$command > $log 2>@1] w]
  }
  foreach channel $channels {
    catch {close $channel}
  }
}

set grid_dir $report_dir/grid
set source_file $report_dir/sources.txt
set file [open $source_file w]
foreach source $sources {
  puts $file $source
}
close $file

set commands {}
foreach name $order {
  file delete $report_dir/$name.counts.txt $report_dir/$name.split.txt
  lassign [dict get $workloads $name window] from to
  lappend commands [list python3 $here/trace_counts.py --dut $trace_dut \
    [dict get $workloads $name activity] $from $to] $report_dir/$name.counts.txt
}
run_together $commands

file delete -force $grid_dir
set commands {}
foreach name $order {
  set settings [list env DESIGN_IN=$::env(DESIGN_IN) POWER_SPEF=$::env(POWER_SPEF) POWER_SDC=$sdc \
    POWER_ACTIVITY=[dict get $workloads $name activity] POWER_SCOPE=$scope POWER_CORNER=$corner \
    POWER_OUT=$report_dir/$name.split.txt POWER_THREADS=1]
  if {$name eq "full"} {
    lappend settings POWER_GRID_DIR=$grid_dir POWER_GRID_SOURCES=$source_file \
      POWER_GRID_VOLTS=$supply_v POWER_GRID_SCALE=$power_scale POWER_GRID_SIZE=$source_um
  }
  lappend commands [list {*}$settings {*}$::env(ROUTER) $here/power_split.tcl] $report_dir/$name.split.log
}
run_together $commands

# ----------------------------------------------------------------------------
# Results of each workload
# ----------------------------------------------------------------------------

set misses {}
set parts {clock_tree registers logic srams pads}
set part_names {clock_tree "clock tree" registers registers logic logic srams SRAMs pads pads}

proc number {text pattern what} {
  if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
    cannot_report "unread $what"
  }
  return $value
}

foreach name $order {
  set result $report_dir/$name.split.txt
  if {![file readable $result]} {
    cannot_report "$name: no power result, see $report_dir/$name.split.log"
  }
  set text [read_text $result]
  set annotated   [number $text {^annotated\s+([0-9]+)} "$name annotated pins"]
  set unannotated [number $text {^unannotated\s+([0-9]+)} "$name unannotated pins"]
  if {$annotated < 0.95 * ($annotated + $unannotated)} {
    lappend misses "$name: the trace names only $annotated of [expr {$annotated + $unannotated}] pins"
  }
  dict set workloads $name annotated $annotated
  dict set workloads $name pins [expr {$annotated + $unannotated}]
  set total [regexp -inline -line {^total design\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $text]
  if {[llength $total] != 5} {
    cannot_report "$name: no design total in $result"
  }
  dict set workloads $name total [lrange $total 1 4]
  set libraries [lmap {match file} [regexp -all -inline -line {^liberty\s+(\S+)$} $text] {set file}]
  if {[llength $libraries] == 0} {
    cannot_report "$name: no Liberty files named in $result"
  }
  dict set workloads $name libraries $libraries
  set sum 0.0
  foreach part $parts {
    set row [regexp -inline -line "^part $part\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)$" $text]
    if {[llength $row] != 6} {
      cannot_report "$name: no $part power in $result"
    }
    dict set workloads $name $part [lrange $row 1 5]
    set sum [expr {$sum + [lindex $row 5]}]
  }
  set design_total [lindex $total 4]
  if {abs($sum - $design_total) > 1e-6 * $design_total} {
    lappend misses [format "%s: the parts add to %.6f mW, not the total %.6f mW" $name $sum $design_total]
  }
  foreach {group part} {clock clock_tree sequential registers combinational logic macro srams pad pads} {
    set value [number $text "^group $group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)$" "$name $group group"]
    dict set workloads $name group_$part $value
  }
  foreach key {pads_clock logic_physical} {
    set row [regexp -inline -line "^detail $key\\s+(\\S+)\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)$" $text]
    if {[llength $row] != 3} {
      cannot_report "$name: no $key line in $result"
    }
    dict set workloads $name $key [lrange $row 1 2]
  }
  set sram_power {}
  foreach {match sram value} [regexp -all -inline -line {^sram\s+(\S+)\s+\S+\s+\S+\s+\S+\s+(\S+)$} $text] {
    dict set sram_power $sram $value
  }

  # SRAM accesses
  set counts $report_dir/$name.counts.txt
  if {![file readable $counts]} {
    cannot_report "$name: no trace counts"
  }
  set text [read_text $counts]
  if {[regexp -line {^TRACE COUNTS FAIL: (.*)$} $text -> reason]} {
    cannot_report "$name: $reason"
  }
  set cycles [number $text {^cycles\s+([0-9]+)} "$name cycles"]
  lassign [dict get $workloads $name window] from to
  if {![regexp -line {^span_ns\s+([0-9]+)\s+([0-9]+)} $text -> first last] || $first != $from || $last != $to} {
    cannot_report "$name: the trace does not span the window $from to $to ns"
  }
  if {$cycles == 0} {
    lappend misses "$name: no clock cycle in the window"
  } elseif {$period ne "" && abs(($to - $from) - $cycles * $period) > $period} {
    lappend misses [format "%s: %d clock cycles in the %d ns window, not a period of %s ns" \
      $name $cycles [expr {$to - $from}] $period]
  }
  dict set workloads $name cycles $cycles
  set srams {}
  foreach {match sram edges enables writes reads accesses bist} \
      [regexp -all -inline -line {^sram\s+(\S+)\s+([0-9]+)\s+([0-9]+)\s+([0-9]+)\s+([0-9]+)\s+([0-9]+)\s+([0-9]+)$} $text] {
    if {![regexp {u_group([0-9]+)\.u_mem_(vector|faillog)\.} $sram -> group kind]} {
      cannot_report "$name: SRAM $sram belongs to no group"
    }
    if {![dict exists $sram_power $sram]} {
      cannot_report "$name: no power of $sram"
    }
    set running [expr {$group in [dict get $workloads $name running]}]
    dict set srams $sram [list $group $kind $running $edges $enables $writes $reads $accesses $bist \
      [dict get $sram_power $sram]]
    if {!$running && ($enables > 0 || $accesses > 0)} {
      lappend misses "$name: parked group $group's $kind SRAM has $accesses accesses and $enables enables"
    }
    if {$running && $kind eq "vector" && $reads == 0} {
      lappend misses "$name: running group $group's vector SRAM makes no read"
    }
    if {$bist > 0} {
      lappend misses "$name: BIST owns $sram at $bist clock edges"
    }
  }
  if {[dict size $srams] != 8 || [dict size $sram_power] != 8} {
    cannot_report "$name: [dict size $srams] SRAMs in the trace and [dict size $sram_power] in the layout, not 8"
  }
  dict set workloads $name sram_counts $srams
  set channels {}
  foreach {match bus channel changes} [regexp -all -inline -line {^channel\s+(\S+)\s+([0-9]+)\s+([0-9]+)$} $text] {
    lappend channels $changes
  }
  set samples {}
  foreach {match bus channel changes} [regexp -all -inline -line {^sample\s+(\S+)\s+([0-9]+)\s+([0-9]+)$} $text] {
    lappend samples $changes
  }
  if {[llength $channels] != 16 || [llength $samples] != 16} {
    cannot_report "$name: [llength $channels] drive codes and [llength $samples] sampled levels in the trace, not 16"
  }
  dict set workloads $name channels $channels
  dict set workloads $name samples $samples
}

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

# Worst pin voltage of each rail from the solver's voltage file
proc worst_drop {path volts} {
  if {![file readable $path]} {
    cannot_report "no voltage file $path"
  }
  set file [open $path]
  gets $file header
  if {[string map {" " ""} $header] ne "Instance,Terminal,Layer,Xlocation,Ylocation,Voltage"} {
    cannot_report "$path has the header '$header'"
  }
  set worst -1.0
  set where ""
  set rows 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      cannot_report "unread line '$line' in $path"
    }
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $instance [format "%.1f %.1f" $x $y]]
    }
    incr rows
  }
  close $file
  if {$rows == 0} {
    cannot_report "$path holds no pin"
  }
  list [expr {1000.0 * $worst}] {*}$where $rows
}

set grid_text ""
if {[file readable $grid_dir/grid.txt]} {
  set grid_text [read_text $grid_dir/grid.txt]
}
set core_mw [number $grid_text {^core_mw\s+(\S+)} "grid core power"]
set pad_mw  [number $grid_text {^pad_mw\s+(\S+)} "grid pad power"]
set rails {}
foreach {net volts} [list VDD $supply_v VSS 0.0] {
  foreach case {full scaled scaled_pads} {
    dict set rails $net $case [worst_drop $grid_dir/$net.$case.csv $volts]
  }
  set full   [lindex [dict get $rails $net full] 0]
  set scaled [lindex [dict get $rails $net scaled] 0]
  if {$full <= 0.0} {
    cannot_report "$net: no drop at full load"
  }
  set ratio [expr {$scaled / $full}]
  dict set rails $net ratio $ratio
  dict set rails $net pct [expr {100.0 * $scaled / (1000.0 * $supply_v)}]
  if {abs($ratio - $power_scale) > 0.01 * $power_scale} {
    lappend misses [format "%s: the scaled solve gives %.3f times the full-load drop, not %.2f" $net $ratio $power_scale]
  }
  if {[dict get $rails $net pct] > $limit_pct} {
    lappend misses [format "%s: %.3f%% drop over the limit of %.2f%%" $net [dict get $rails $net pct] $limit_pct]
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc sha {path} {
  string range [lindex [exec sha256sum $path] 0] 0 11
}

set layout_line [format "%s (sha256 %s), parasitics %s (sha256 %s)" $::env(DESIGN_IN) \
  [sha $::env(DESIGN_IN)] $::env(POWER_SPEF) [sha $::env(POWER_SPEF)]]
set titles {full "full load" one_group "one group running" idle "idle"}

proc split_table {out settings} {
  set total [lindex [dict get $settings total] 3]
  puts $out [format "%-12s %7s %10s %10s %10s %10s %7s" part cells internal switching leakage total share]
  foreach part $::parts {
    lassign [dict get $settings $part] cells internal switching leakage value
    puts $out [format "%-12s %7d %10.3f %10.3f %10.4f %10.3f %6.1f%%" [dict get $::part_names $part] \
      $cells $internal $switching $leakage $value [expr {100.0 * $value / $total}]]
  }
  lassign [dict get $settings total] internal switching leakage value
  puts $out [format "%-12s %7s %10.3f %10.3f %10.4f %10.3f %6.1f%%" total "" $internal $switching $leakage $value 100.0]
}

proc sram_table {out settings} {
  puts $out [format "%-40s %5s %-7s %6s %7s %6s %6s %8s %8s" SRAM group state edges enables writes reads accesses "mW"]
  dict for {sram values} [dict get $settings sram_counts] {
    lassign $values group kind running edges enables writes reads accesses bist power
    puts $out [format "%-40s %5d %-7s %6d %7d %6d %6d %8d %8.3f" $sram $group \
      [expr {$running ? "running" : "parked"}] $edges $enables $writes $reads $accesses $power]
  }
}

proc sram_sums {settings} {
  set reads 0
  set writes 0
  dict for {sram values} [dict get $settings sram_counts] {
    incr writes [lindex $values 5]
    incr reads [lindex $values 6]
  }
  list $reads $writes
}

foreach name $order {
  set settings [dict get $workloads $name]
  lassign [dict get $settings window] from to
  set out [open $report_dir/$name.txt w]
  puts $out "Power of the [dict get $titles $name] workload (bench test=[dict get $settings test])"
  puts $out ""
  puts $out "layout       $layout_line"
  puts $out "netlist      $work_dir/netlist.v (sha256 [sha $work_dir/netlist.v]), written from the layout"
  puts $out "corner       $corner, mode $mode ($sdc), clocks propagated"
  puts $out "liberty      [join [dict get $settings libraries] {, }]"
  puts $out [format "window       %d to %d ns (%d ns, %d clock cycles), the bench's %s and %s" \
    $from $to [expr {$to - $from}] [dict get $settings cycles] $from_figure $to_figure]
  puts $out [format "activity     %s, %d of %d pins annotated" [dict get $settings activity] \
    [dict get $settings annotated] [dict get $settings pins]]
  puts $out "groups       running: [expr {[llength [dict get $settings running]] ? [join [dict get $settings running] {, }] : {none}}]"
  puts $out ""
  puts $out "Power by part (mW)"
  puts $out ""
  split_table $out $settings
  puts $out ""
  puts $out [format "The router's own groups (clock, sequential, combinational, macro, pad) give %s mW." \
    [join [lmap part $parts {format %.3f [dict get $settings group_$part]}] ", "]]
  puts $out [format "Of the pads, %d on a clock network take %.3f mW. Of the logic, %d fill, decap and antenna cells take %.3f mW." \
    {*}[dict get $settings pads_clock] {*}[dict get $settings logic_physical]]
  puts $out ""
  puts $out "SRAM accesses in the window (rising clock edges with the enable high)"
  puts $out ""
  sram_table $out $settings
  puts $out ""
  puts $out "Changes of each channel's drive code and sampled level in the window"
  puts $out ""
  puts $out [format "%-7s %-23s %s" group "drive code, channel 0-3" "sampled level, channel 0-3"]
  set channels [dict get $settings channels]
  set samples [dict get $settings samples]
  for {set group 0} {$group < 4} {incr group} {
    set first [expr {4 * $group}]
    set last  [expr {4 * $group + 3}]
    puts $out [format "%-7d %-23s %s" $group [join [lmap value [lrange $channels $first $last] {format %5d $value}] ""] \
      [join [lmap value [lrange $samples $first $last] {format %5d $value}] ""]]
  }
  if {$name eq "full"} {
    puts $out ""
    puts $out [format "Static IR drop at %.2f times full-load power (%.3f mW of cells and SRAMs, pads left out)" \
      $power_scale [expr {$power_scale * $core_mw}]]
    puts $out ""
    puts $out [format "%-5s %7s %9s %9s %8s %8s %9s  %s" rail sources "1x mV" "mV" "% VDD" "limit %" "of limit" "worst pin"]
    foreach net {VDD VSS} {
      set scaled [dict get $rails $net scaled]
      puts $out [format "%-5s %7d %9.3f %9.3f %8.3f %8.2f %8.1f%%  %s at %s" $net $supply_pads \
        [lindex [dict get $rails $net full] 0] [lindex $scaled 0] [dict get $rails $net pct] $limit_pct \
        [expr {100.0 * [dict get $rails $net pct] / $limit_pct}] [lindex $scaled 1] [lindex $scaled 2]]
    }
    puts $out ""
    puts $out [format "The scaled solve gives %.4f (VDD) and %.4f (VSS) times the full-load drop." \
      [dict get $rails VDD ratio] [dict get $rails VSS ratio]]
    puts $out [format "With the pads' %.3f mW also charged to the core rails: VDD %.3f mV, VSS %.3f mV." \
      [expr {$power_scale * $pad_mw}] [lindex [dict get $rails VDD scaled_pads] 0] [lindex [dict get $rails VSS scaled_pads] 0]]
    puts $out [format "Sources: %d a rail from %s, squares of %.0f um; pin voltages in %s." $supply_pads \
      $::env(POWER_CONFIG) $source_um $grid_dir]
  }
  close $out
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set lengths [lsort -unique [lmap name $order {expr {[lindex [dict get $workloads $name window] 1] - [lindex [dict get $workloads $name window] 0]}}]]
set out [open $report_dir/summary.txt w]
foreach channel [list stdout $out] {
  puts $channel "Power at $corner over windows of [join $lengths {, }] ns (mW), layout $layout_line"
  puts $channel ""
  puts $channel [format "%-10s %-17s %10s %10s %8s %8s %8s %8s %6s %6s" workload "window ns" \
    "clock tree" registers logic SRAMs pads total reads writes]
  foreach name $order {
    set settings [dict get $workloads $name]
    puts $channel [format "%-10s %-17s %10.3f %10.3f %8.3f %8.3f %8.3f %8.3f %6d %6d" $name \
      [join [dict get $settings window] ..] {*}[lmap part $parts {lindex [dict get $settings $part] 4}] \
      [lindex [dict get $settings total] 3] {*}[sram_sums $settings]]
  }
  puts $channel ""
  puts $channel [format "%-5s %9s %9s %8s %8s %9s" rail "1x mV" "1.25x mV" "% VDD" "limit %" "of limit"]
  foreach net {VDD VSS} {
    puts $channel [format "%-5s %9.3f %9.3f %8.3f %8.2f %8.1f%%" $net [lindex [dict get $rails $net full] 0] \
      [lindex [dict get $rails $net scaled] 0] [dict get $rails $net pct] $limit_pct \
      [expr {100.0 * [dict get $rails $net pct] / $limit_pct}]]
  }

  # the full-load run against the specification's definition
  set full [dict get $workloads full]
  set logs {}
  set reads {}
  dict for {sram values} [dict get $full sram_counts] {
    if {[lindex $values 1] eq "faillog"} {
      lappend logs [lindex $values 5]
    } else {
      lappend reads [lindex $values 6]
    }
  }
  set channels [lsort -integer [dict get $full channels]]
  set samples [lsort -integer [dict get $full samples]]
  puts $channel ""
  puts $channel [format "full load as run: fail logs written in %d to %d of %d cycles, vector SRAMs read in %d to %d," \
    [tcl::mathfunc::min {*}$logs] [tcl::mathfunc::max {*}$logs] [dict get $full cycles] \
    [tcl::mathfunc::min {*}$reads] [tcl::mathfunc::max {*}$reads]]
  puts $channel [format "drive codes changed in %d to %d cycles a channel, sampled levels in %d to %d" \
    [lindex $channels 0] [lindex $channels end] [lindex $samples 0] [lindex $samples end]]
  puts $channel ""
  foreach miss $misses {
    puts $channel "miss: $miss"
  }
  if {[llength $misses] > 0} {
    puts $channel "POWER REPORTS FAIL"
  } else {
    puts $channel "POWER REPORTS PASS"
  }
}
close $out
exit [expr {[llength $misses] > 0}]
