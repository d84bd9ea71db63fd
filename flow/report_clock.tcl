# ============================================================================
# report_clock.tcl    insertion, skew and forwarded clock lead
# ============================================================================
#
# The stage sets clock_report before it sources this file.

set block [ord::get_db_block]

# Late arrival of a clock's rising edge at a pin in one scene, or an empty
# string where the clock does not reach the pin.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    return $late
  }
  if {[regexp "\\($clock \\^\\) r ---:--- f \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    return $late
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every register and SRAM clock pin counts. Clock gates and the forwarded
# clock pads are no sinks.
set clock_sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend clock_sinks [get_pins [$inst getName]/A_CLK]
  }
}

proc sink_unit {pin} {
  global sram_masters
  set inst [$pin instance]
  if {[get_property [get_cells [get_full_name $inst]] ref_name] in $sram_masters} {
    return sram
  }
  set name [get_full_name $inst]
  if {[string match scan_lockup* $name]} {
    return lockup
  }
  if {[regexp {^u_core\.u_[a-z0-9_]+} $name unit]} {
    return $unit
  }
  return top
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

# Insertion counts from the outside pin of the clock's pad. The board driver
# that the constraints put on each input reaches that pin late, through the
# bond pad's capacitance, and is no part of the tree.
set file [open $clock_report w]
puts $file [format "%-6s %-8s %-22s %6s %8s %8s %8s" scene clock unit sinks min mean max]
foreach scene {slow fast} {
  foreach clock {clk rclk_w rclk_e spi_sck} {
    array unset units
    set pad   [pad_of_port $block $clock]
    set start [clock_arrival [get_pins [$pad getName]/pad] $clock $scene]
    foreach pin $clock_sinks {
      set arrival [clock_arrival $pin $clock $scene]
      if {$arrival ne ""} {
        set arrival [expr {$arrival - $start}]
        lappend units([sink_unit $pin]) $arrival
        lappend units(all) $arrival
      }
    }
    if {![info exists units(all)]} {
      continue
    }
    foreach unit [lsort [array names units]] {
      set values [lsort -real $units($unit)]
      puts $file [format "%-6s %-8s %-22s %6d %8.3f %8.3f %8.3f" $scene $clock $unit \
        [llength $values] [lindex $values 0] [mean $values] [lindex $values end]]
    }
    set values [lsort -real $units(all)]
    set insertion($scene,$clock) [lindex $values end]
    set skew($scene,$clock) [expr {[lindex $values end] - [lindex $values 0]}]
  }
}

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------

# The lead is the output registers' mean clock less the clock at the input
# of the forwarded clock's pad.
puts $file ""
puts $file [format "%-6s %-8s %10s %10s %10s" scene clock registers pad_input lead]
foreach scene {slow fast} {
  foreach port $forwarded_ports {
    set arrivals {}
    foreach path [find_timing_paths -path_group $port -path_delay max -scene $scene \
        -group_path_count 1000 -endpoint_path_count 1] {
      foreach pin [get_pins -of_objects [[get_property $path startpoint] instance]] {
        if {[get_property $pin is_register_clock]} {
          lappend arrivals [clock_arrival $pin clk $scene]
        }
      }
    }
    set pad   [pad_of_port $block $port]
    set input [clock_arrival [get_pins [$pad getName]/c2p] clk $scene]
    set lead($scene,$port) [expr {[mean $arrivals] - $input}]
    puts $file [format "%-6s %-8s %10.3f %10.3f %10.3f" $scene $port [mean $arrivals] \
      $input $lead($scene,$port)]
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts $file ""
foreach scene {slow fast} {
  puts $file [format "%-34s %8.3f" "clk insertion, $scene (ns)" $insertion($scene,clk)]
  puts $file [format "%-34s %8.3f" "clk skew, $scene (ns)" $skew($scene,clk)]
}
close $file
puts [read [open $clock_report]]
