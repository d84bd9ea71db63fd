# ============================================================================
# metal_views.tcl    physical views and checks for the sessions that read a DEF
# ============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master $::env(SRAM_MASTERS) {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}

# A global route that leaves a gcell edge over its adjusted capacity stops
# the stage before detailed routing, as the flow's route stage does. The
# router writes its congestion report only where such edges remain.
proc metal_global_route {report step args} {
  file delete -force $report
  global_route -congestion_report_file $report {*}$args
  set over 0
  if {[file exists $report]} {
    set file [open $report]
    set over [regexp -all {violation type:} [read $file]]
    close $file
  }
  if {$over > 0} {
    error "$step: $over gcell edges over their adjusted capacity at global route ($report)"
  }
  puts "$step: no gcell edge over its adjusted capacity"
}
