# ============================================================================
# clock_tree.tcl    clock insertion and skew from the clk pad
# ============================================================================

proc cannot_measure {reason} {
  puts "CLOCK TREE FAIL: cannot measure, $reason"
  exit 2
}

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

if {![info exists ::env(DESIGN_IN)] || ![file readable $::env(DESIGN_IN)]} {
  cannot_measure "no database (DESIGN_IN)"
}
set design_in $::env(DESIGN_IN)

# ----------------------------------------------------------------------------
# Slow corner
# ----------------------------------------------------------------------------

set sram_masters {
  RM_IHPSG13_1P_2048x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

switch -- [file extension $design_in] {
  .odb {
    set status [catch {read_db $design_in} message]
  }
  .def {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    foreach master $sram_masters {
      read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    set status [catch {read_def $design_in} message]
  }
  default {
    cannot_measure "$design_in is neither .odb nor .def"
  }
}
if {$status} {
  cannot_measure "$design_in does not load: $message"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# OpenROAD builds its timing graph only on demand, and reading pin arrivals
# ahead of it crashes after read_spef.
report_worst_slack -max

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# A pin sees the rising edge of clk at its latency, and the falling edge half
# a period later. The smaller of its rise and fall arrivals is therefore the
# latency of the rising edge, whether the path inverts or not, as long as
# rise and fall latencies differ by less than half a period.
proc latency_of {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  foreach value [list $rise $fall] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
  }
  expr {min($rise, $fall)}
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

# The clock starts at the input pin of the clk pad cell. The board driver
# of the constraints lies ahead of it and is not counted. The port's net
# bears the port's name.
set pad_pin ""
foreach pin [get_pins -quiet -of_objects [get_nets -quiet clk]] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[get_property $pin direction] eq "input" && [string match sg13g2_IOPad* $master]} {
    set pad_pin $pin
  }
}
if {$pad_pin eq ""} {
  cannot_measure "no pad cell on port clk"
}
set origin [latency_of $pad_pin]
if {$origin eq "" || "clk" ni [clock_names $pad_pin]} {
  cannot_measure "clk does not reach [get_full_name $pad_pin]"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register clock pins on clk, and the clock pins of every SRAM, which must
# all be on clk.
array set latency {}
set other_clocks 0
foreach pin [all_registers -clock_pins] {
  if {"clk" ni [clock_names $pin]} {
    incr other_clocks
    continue
  }
  set latency([get_full_name $pin]) [latency_of $pin]
}

set sram_pins 0
set missing {}
foreach master $sram_masters {
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    foreach name {A_CLK A_BIST_CLK} {
      set pin [get_pins -quiet -of_objects $inst -filter "name == $name"]
      if {$pin eq "" || "clk" ni [clock_names $pin]} {
        lappend missing "[get_full_name $inst]/$name"
        continue
      }
      set latency([get_full_name $pin]) [latency_of $pin]
      incr sram_pins
    }
  }
}

set unmeasured [lmap name [array names latency] {
  expr {$latency($name) eq "" ? $name : [continue]}
}]
foreach name $unmeasured {
  unset latency($name)
}
lappend missing {*}$unmeasured

if {[array size latency] == 0} {
  cannot_measure "no register or SRAM clock pin sees clk"
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

set order [lsort -real -stride 2 -index 1 [array get latency]]
lassign [lrange $order 0 1] earliest_pin earliest
lassign [lrange $order end-1 end] latest_pin latest
set insertion [expr {$latest - $origin}]
set skew      [expr {$latest - $earliest}]

if {[info exists ::env(CLOCK_SINKS)]} {
  set file [open $::env(CLOCK_SINKS) w]
  puts $file [format "%-10s %s" "insertion" "sink"]
  foreach {name value} $order {
    puts $file [format "%-10.3f %s" [expr {$value - $origin}] $name]
  }
  close $file
}

puts "clock tree of $design_in, slow corner, [file tail $sdc], parasitics $parasitics"
puts [format "  %-28s %s" "from" [get_full_name $pad_pin]]
puts [format "  %-28s %d, of which %d SRAM clock pins" "sinks on clk" [array size latency] $sram_pins]
puts [format "  %-28s %d" "registers on other clocks" $other_clocks]
puts [format "  %-28s %.3f ns  %s" "earliest sink" [expr {$earliest - $origin}] $earliest_pin]
puts [format "  %-28s %.3f ns  %s" "latest sink" $insertion $latest_pin]
puts [format "clock_insertion_ns %.3f" $insertion]
puts [format "clock_skew_ns %.3f" $skew]

# The specification's limits at the slow corner
set insertion_limit_ns 3.5
set skew_limit_ns      0.6

set misses {}
if {$insertion > $insertion_limit_ns} {
  lappend misses [format "insertion %.3f ns over %.1f ns" $insertion $insertion_limit_ns]
}
if {$skew > $skew_limit_ns} {
  lappend misses [format "skew %.3f ns over %.1f ns" $skew $skew_limit_ns]
}
foreach name $missing {
  lappend misses "$name has no clk arrival"
}

if {[llength $misses] > 0} {
  puts "CLOCK TREE FAIL: [join $misses {, }]"
  exit 1
}
puts "CLOCK TREE PASS: insertion $insertion_limit_ns ns and skew $skew_limit_ns ns met"
