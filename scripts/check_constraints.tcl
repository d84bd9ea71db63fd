# ============================================================================
# check_constraints.tcl    unconstrained endpoints and unclocked registers
# ============================================================================

# Loading stops at any constraint that matches nothing.
set design_in $::env(DESIGN_IN)
source $::env(FLOW_DIR)/load.tcl

set report $::env(STAGE_DIR)/reports/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $report

set file [open $report]
set findings [split [read $file] "\n"]
close $file

# Ports that carry a clock of their own
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]] > 0} {
      lappend clock_ports $name
    }
  }
}

# A forwarded clock ends at its output port, which is the clock's source
# and no data endpoint, so such a port is not counted as unconstrained.
set faults 0
set section ""
foreach line $findings {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set section endpoints
    continue
  }
  if {[regexp {^Warning} $line]} {
    set section other
    puts $line
    incr faults
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq "endpoints" && [lsearch -exact $clock_ports $name] >= 0} {
    puts "clock source port, not a data endpoint: $name"
    continue
  }
  puts "untimed: $name"
  incr faults
}

if {$faults > 0} {
  puts "check_constraints: the constraints leave endpoints or registers untimed"
  exit 1
}
puts "check_constraints: every endpoint is constrained and every register clocked"
