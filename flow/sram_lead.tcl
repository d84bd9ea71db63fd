# ============================================================================
# sram_lead.tcl    scheduled clock latency of the SRAMs that set the period
# ============================================================================
#
# Sourced by cts.tcl once the tree is built and the constraints are read on
# it, where a grade sets sram_lead. For each SRAM that sram_lead_cells
# matches, the registers that take its read data are found by following
# its data outputs through buffers to register D pins, and the SRAM's clock
# pins are made to lead the mean slow-corner clock of those registers by
# sram_lead ns, within sram_lead_tolerance:
#
# 1. Where the mean clock of those registers stands more than
#    sram_lead_spread ahead of the latest other clock sink, delay cells go
#    in front of their clock gate, so that the lead and the spread of the
#    other sinks share the skew target.
# 2. The clock pins leave their leaf net, and a new buffer beside them is
#    hung on a net of their own tree path: the deepest one whose driver's
#    output is early enough for a buffer and its wire to follow.
# 3. Where the lead is too short, the buffer moves one net up the path.
# 4. While the lead is too long, a cell goes in front of that buffer: of
#    the buffers and delay cells in sram_lead_steps, the one that leaves
#    the lead nearest to X without passing it by the tolerance. Where each
#    one would, the lead stays long, and the lead buffer's size then
#    trims it where one of sram_lead_sizes keeps it within the tolerance.
# 5. A lead outside sram_lead_window, the range that the read and the skew
#    target allow, stops the stage.
#
# The lead lies in cells that the SRAM and its registers do not share.

proc lead_pin {inst pin} {
  set found [sta::find_pin "[$inst getName]/$pin"]
  if {$found eq "NULL" || $found eq ""} {
    error "sram_lead: no pin $pin on [$inst getName]"
  }
  return $found
}

# Late arrival of the rising clk edge at a pin in a scene.
proc scene_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "sram_lead: clk does not reach [get_full_name $pin]"
  }
  return $late
}

# The same, or an empty string where clk does not reach the pin
proc clk_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

# Delay cells in front of a load pin, the longest first, while the value
# that the measure command gives is below the target less the tolerance. A
# cell that takes it over the target plus the tolerance is swapped for the
# next shorter one, and the shortest one stays. Returns the cells.
proc delay_until {load_pin location measure target tolerance name} {
  upvar #0 delay_cells delay_cells block block
  set cells {}
  while {[{*}$measure] < $target - $tolerance} {
    set delay [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $load_pin \
      -location $location -buffer_name $name -net_name $name]
    set delay_inst [$block findInst [get_full_name $delay]]
    estimate_parasitics -placement
    foreach cell [lrange $delay_cells 1 end] {
      if {[{*}$measure] <= $target + $tolerance} {
        break
      }
      replace_cell $delay $cell
      estimate_parasitics -placement
    }
    puts [format "sram_lead: %s %s: %.3f ns, target %.3f" $name [get_property $delay ref_name] [{*}$measure] $target]
    lappend cells $delay_inst
    if {[{*}$measure] > $target + $tolerance} {
      break
    }
  }
  return $cells
}

# Cells in front of a load pin while the value that the measure command
# gives is below the target less the tolerance. Each one is the master of
# sram_lead_cells_by_delay that takes the value nearest to the target
# without passing the target plus the tolerance; where every one passes
# it, the cell goes again. Returns the cells.
proc delay_best {load_pin location measure target tolerance name} {
  upvar #0 sram_lead_steps steps block block
  set cells {}
  while {[{*}$measure] < $target - $tolerance} {
    set delay [insert_buffer -buffer_cell [lindex $steps 0] -load_pins $load_pin \
      -location $location -buffer_name $name -net_name $name]
    set delay_inst [$block findInst [get_full_name $delay]]
    set best ""
    foreach master $steps {
      replace_cell $delay $master
      estimate_parasitics -placement
      set value [{*}$measure]
      if {$value <= $target + $tolerance && ($best eq "" || $value > [lindex $best 0])} {
        set best [list $value $master]
      }
    }
    if {$best eq ""} {
      set in  [[$delay_inst findITerm A] getNet]
      set out [[$delay_inst findITerm X] getNet]
      set load [$block findInst [get_full_name [$load_pin instance]]]
      set iterm [$load findITerm [get_property $load_pin lib_pin_name]]
      $iterm disconnect
      odb::dbInst_destroy $delay_inst
      odb::dbNet_destroy $out
      $iterm connect $in
      estimate_parasitics -placement
      break
    }
    replace_cell $delay [lindex $best 1]
    estimate_parasitics -placement
    puts [format "sram_lead: %s %s: %.3f ns, target %.3f" $name [lindex $best 1] [{*}$measure] $target]
    lappend cells $delay_inst
  }
  return $cells
}

proc is_buffer {inst} {
  upvar #0 buffer_masters buffer_masters
  set master [[$inst getMaster] getName]
  foreach pattern $buffer_masters {
    if {[string match $pattern $master] && ![string match *inv* $master]} {
      return 1
    }
  }
  return 0
}

# Registers whose D pin a net reaches through buffers
proc data_registers {net} {
  upvar #0 scan_masters scan_masters
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[data_registers $out]
      }
    }
  }
  return $found
}

# The nets of a clock pin's tree path, from its own net up to the net that
# the first cell other than a buffer drives (the clock gate's output).
proc tree_path {net} {
  set path [list $net]
  while 1 {
    set driver [driver_of $net]
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $path
    }
    set net [[$inst findITerm A] getNet]
    lappend path $net
  }
}

# The first cell other than a buffer on a clock pin's path: its clock gate
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [[driver_of $net] getInst]
    if {![is_buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc location_of {iterm} {
  upvar #0 dbu dbu
  set box [$iterm getBBox]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# the latest clk arrival at any register or SRAM clock pin but those that
# are to lead
set lead_srams [get_cells $sram_lead_cells]
set lead_names [lmap sram $lead_srams {get_full_name $sram}]
set latest 0.0
foreach inst [$block getInsts] {
  if {[$inst getName] in $lead_names} {
    continue
  }
  if {[[$inst getMaster] getName] in $sram_masters} {
    set pins [list [lead_pin $inst A_CLK]]
  } else {
    set pins {}
  }
  foreach pin $pins {
    set arrival [clk_arrival $pin slow]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
}
foreach pin [all_registers -clock_pins] {
  set arrival [clk_arrival $pin slow]
  if {$arrival ne "" && $arrival > $latest} {
    set latest $arrival
  }
}

proc registers_mean {clock_pins} {
  mean [lmap pin $clock_pins {scene_arrival $pin slow}]
}

set lead_lines {}
set lead_cells {}
foreach sram $lead_srams {
  set inst [$block findInst [get_full_name $sram]]
  set name [$inst getName]

  # registers of the read data and their mean clock
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[string match $sram_lead_data [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[data_registers [$iterm getNet]]
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    error "sram_lead: no register takes the read data of $name"
  }
  set clock_pins [lmap reg $registers {lead_pin $reg CLK}]

  # their clock gates follow the latest other sink
  set gate_delays 0
  set behind {}
  foreach reg $registers {
    dict lappend behind [clock_gate_of $reg] [lead_pin $reg CLK]
  }
  dict for {gate pins} $behind {
    set cells [delay_until [lead_pin $gate CLK] [location_of [$gate findITerm CLK]] \
      [list registers_mean $pins] [expr {$latest - $sram_lead_spread}] $sram_lead_tolerance \
      sram_lead_gate]
    foreach cell $cells {
      $cell setDoNotTouch 1
      lappend lead_cells $cell
    }
    incr gate_delays [llength $cells]
  }
  set target [expr {[registers_mean $clock_pins] - $sram_lead}]

  # the SRAM's clock pins, whose tree path is the first one's
  set iterms [lmap pin $sram_lead_pins {$inst findITerm $pin}]
  set leaves [lsort -unique [lmap iterm $iterms {$iterm getNet}]]
  set path [tree_path [[lindex $iterms 0] getNet]]
  set first_pin [lead_pin $inst [lindex $sram_lead_pins 0]]
  set box [[lindex $iterms 0] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]

  # the deepest net early enough for the buffer and its wire
  set level 0
  while {$level < [llength $path] - 1} {
    set driver [driver_of [lindex $path $level]]
    set out [lead_pin [$driver getInst] [[$driver getMTerm] getName]]
    if {[scene_arrival $out slow] <= $target - $sram_lead_allowance} {
      break
    }
    incr level
  }

  while 1 {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [lindex $path $level]
    }
    set buffer [insert_buffer -buffer_cell $sram_lead_buffer \
      -load_pins [lmap pin $sram_lead_pins {lead_pin $inst $pin}] -location $location \
      -buffer_name sram_lead -net_name sram_lead]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    set cells [list $buffer_inst]
    estimate_parasitics -placement
    set arrival [scene_arrival $first_pin slow]
    puts [format "sram_lead: %s on %s: %.3f ns, target %.3f" $name [[lindex $path $level] getName] $arrival $target]
    if {$arrival <= $target + $sram_lead_tolerance || $level == [llength $path] - 1} {
      break
    }
    # still late: the buffer and its net go, and the pins move one net up
    set lead_net [[lindex $iterms 0] getNet]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer_inst
    odb::dbNet_destroy $lead_net
    incr level
  }

  # a leaf buffer left without a load goes, and so on up the path
  foreach net $leaves {
  while {[llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]] == 0} {
    set driver [[driver_of $net] getInst]
    if {![is_buffer $driver]} {
      break
    }
    set up [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $up
  }
  }

  # delay cells in front of the buffer while the lead is too long
  lappend cells {*}[delay_best [lead_pin $buffer_inst A] $location \
    [list scene_arrival $first_pin slow] $target $sram_lead_tolerance sram_lead_delay]

  # the lead buffer's size trims a lead that no delay cell brought within
  # the tolerance
  if {[scene_arrival $first_pin slow] < $target - $sram_lead_tolerance} {
    set lead_cell [get_cells [get_full_name $buffer]]
    set best [list [scene_arrival $first_pin slow] [get_property $lead_cell ref_name]]
    foreach master $sram_lead_sizes {
      replace_cell $lead_cell $master
      estimate_parasitics -placement
      set value [scene_arrival $first_pin slow]
      if {$value <= $target + $sram_lead_tolerance && $value > [lindex $best 0]} {
        set best [list $value $master]
      }
    }
    replace_cell $lead_cell [lindex $best 1]
    estimate_parasitics -placement
    puts [format "sram_lead: %s lead buffer %s: %.3f ns, target %.3f" $name [lindex $best 1] \
      [scene_arrival $first_pin slow] $target]
  }

  set built_lead [expr {$target + $sram_lead - [scene_arrival $first_pin slow]}]
  lassign $sram_lead_window least most
  if {$built_lead < $least || $built_lead > $most} {
    error [format "sram_lead: the lead of %s is %.3f ns, outside %.2f to %.2f ns" $name \
      $built_lead $least $most]
  }
  foreach cell $cells {
    $cell setDoNotTouch 1
    lappend lead_cells $cell
  }
  set slow [scene_arrival $first_pin slow]
  lappend lead_lines [format "%-40s %4d %5d %3d %8.3f %8.3f %8.3f %3d" $name [llength $registers] \
    $gate_delays $level [expr {$target + $sram_lead}] $slow \
    [expr {$target + $sram_lead - $slow}] [expr {[llength $cells] - 1}]]
}

set file [open $reports/cts_sram_lead.txt w]
puts $file [format "# lead X of the SRAM clocks at the slow corner on placement estimates, target %.3f ns:" $sram_lead]
puts $file [format "# latest other sink %.3f ns, registers' mean held %.3f ns below it" $latest $sram_lead_spread]
puts $file "# regs, registers of the read data; gated, delay cells in front of their clock gates, each
# set by the mean of its own registers;"
puts $file "# up, nets above the leaf where the lead buffer hangs; registers and sram, mean clock"
puts $file "# arrivals (ns); delays, delay cells in front of the lead buffer"
puts $file [format "%-40s %4s %5s %3s %8s %8s %8s %3s" sram regs gated up registers sram lead delays]
foreach line $lead_lines {
  puts $file $line
}
close $file
puts [read [open $reports/cts_sram_lead.txt]]
