# ============================================================================
# cts.tcl    clock trees, forwarded clocks and timing repair
# ============================================================================

set design_in $::env(DESIGN_IN)
source $::env(FLOW_DIR)/load.tcl

# Wires are estimated from the extraction rules, which put the tree's
# insertion within 0.05 ns of its extracted value. The plain values of
# set_wire_rc read it 0.5 ns long.
flow_wire_rules $platform/rcx_patterns.rules

set block   [ord::get_db_block]
set dbu     [[ord::get_db] getDbuPerMicron]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# Late arrival of the rising clk edge at a pin, at the slow corner.
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clk does not reach $pin"
  }
  return $late
}

# ----------------------------------------------------------------------------
# Forwarded clock gates
# ----------------------------------------------------------------------------

# The gate in front of each forwarded clock pad is taken off the clock while
# the trees are built. Left on, it is balanced like a register and its
# clock reaches the pad about 2.5 ns after the output registers'.
set forwarded {}
foreach port $forwarded_ports {
  set pad  [pad_of_port $block $port]
  set gate [[driver_of [[$pad findITerm c2p] getNet]] getInst]
  [$gate findITerm CLK] disconnect
  lappend forwarded $port $pad $gate
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

estimate_parasitics -placement

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# The tree builder drives small clusters behind the inferred gates with
# buf_1 and buf_2, and one such leaf of five flops broke the 150 ps clock
# pin slew at sign-off. Leaves of a few sinks or more get a stronger cell.
set upsized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [[$inst getMaster] getName] ni $weak_leaf_buffers} {
    continue
  }
  set sinks 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      incr sinks
    }
  }
  if {$sinks >= $leaf_min_sinks} {
    replace_cell [get_cells [$inst getName]] $leaf_buffer
    incr upsized
  }
}
puts "cts: $upsized leaf buffers of $leaf_min_sinks sinks or more upsized to $leaf_buffer"

# An inferred gate that drives its flops without a tree gets the same cell
# behind it, since the gate cell is weaker still.
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_masters || [string match $root_gates [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr sinks
    }
  }
  if {$sinks >= $leaf_min_sinks} {
    set box [$inst getBBox]
    insert_buffer -buffer_cell $leaf_buffer -net $net \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name gate_leaf -net_name gate_leaf
    incr buffered
  }
}
puts "cts: $buffered clock gates of $leaf_min_sinks sinks or more buffered"

# The unit regions are fences, and tree buffers join no group, so the SPI
# port's leaf buffers were legalized outside its fence, up to 270 um from
# their flops, and broke the clock pin slew. A buffer whose sinks all lie
# in one region joins it, leaves first.
set joined 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match gate_leaf* [$inst getName]]} {
      continue
    }
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set out [$iterm getNet]
      }
    }
    if {$out eq ""} {
      continue
    }
    set groups {}
    foreach iterm [$out getITerms] {
      if {![$iterm isOutputSignal]} {
        set group [[$iterm getInst] getGroup]
        lappend groups [expr {$group eq "NULL" ? "none" : [$group getName]}]
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "none"} {
      [$block findGroup $groups] addInst $inst
      incr joined
      set changed 1
    }
  }
}
puts "cts: $joined tree buffers joined the region of their sinks"

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------

# Each gate is hung on the net of the clk pad, the root of the tree, and
# drives a chain of buffers along the core to its pad. Delay cells in front
# of the gate then set its pad input a fixed lead ahead of the mean clock of
# the output registers that the clock strobes.
set root_net [[[pad_of_port $block clk] findITerm p2c] getNet]

foreach {port pad gate} $forwarded {
  [$gate findITerm CLK] connect $root_net

  set box  [$gate getBBox]
  set x0   [expr {double([$box xMin]) / $dbu}]
  set y0   [expr {double([$box yMax]) / $dbu}]
  set core [$block getCoreArea]
  set pin  [[$pad findITerm c2p] getBBox]
  set x1   [expr {double(min(max([$pin xCenter], [$core xMin]), [$core xMax])) / $dbu}]
  set y1   [expr {double(min(max([$pin yCenter], [$core yMin]), [$core yMax])) / $dbu}]

  # up or down from the root gate row first, then along the band to the pad
  set net   [[$gate findITerm GCLK] getNet]
  set chain [insert_buffer -buffer_cell $forwarded_buffer -net $net \
    -location [list $x0 $y0] -buffer_name ${port}_chain -net_name ${port}_chain]
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count  [expr {int($length / $forwarded_step)}]
  set chain_cells [list [get_full_name $chain]]
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$step * $length / ($count + 1)}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set rest [expr {$along - abs($y1 - $y0)}]
      set x [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}]
      set y $y1
    }
    set net [[[$block findInst [get_full_name $chain]] findITerm X] getNet]
    set chain [insert_buffer -buffer_cell $forwarded_buffer -net $net \
      -location [list $x $y] -buffer_name ${port}_chain -net_name ${port}_chain]
    lappend chain_cells [get_full_name $chain]
  }
  set forwarded_chain($port) $chain_cells
}

foreach port $forwarded_ports {
  set_dont_touch $forwarded_chain($port)
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays that follow the tree need the constraints read again.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late  [expr {1.0 + $ocv_derate}]
read_repair_modes

# ----------------------------------------------------------------------------
# Scheduled SRAM clock latency
# ----------------------------------------------------------------------------

# A grade may clock SRAMs earlier than the registers that take their read
# data (sram_lead, the lead X in ns at the slow corner). Each such SRAM's
# clock pins leave their leaf and hang, through a buffer beside them, on the
# deepest net of their own tree path that is early enough, with delay cells
# in front of that buffer until they lead the mean clock of the registers
# by X within the tolerance.
if {[info exists sram_lead]} {
  source $::env(FLOW_DIR)/sram_lead.tcl
}

# A grade may meet the shift hold of the scan-in paths ahead of hold repair,
# with delay cells on each first SCD branch alone.
if {[info exists scan_in_hold]} {
  source $::env(FLOW_DIR)/scan_in_hold.tcl
}

# A part that times scan_en in shift meets its hold with delay cells at the
# root of its tree, ahead of hold repair.
if {[info exists scan_en_hold]} {
  source $::env(FLOW_DIR)/scan_en_hold.tcl
}

# A part may repair the limits of the nets that the test pins hold constant.
if {[info exists constant_limit_ports]} {
  source $::env(FLOW_DIR)/constant_limits.tcl
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup

# ----------------------------------------------------------------------------
# Forwarded clock lead
# ----------------------------------------------------------------------------

# Setup repair moves the register clocks a little, so the lead is set after
# it and before hold repair, which pads the drive outputs against it.
foreach {port pad gate} $forwarded {
  set arrivals {}
  foreach path [find_timing_paths -path_group $port -path_delay max -scene slow \
      -group_path_count 1000 -endpoint_path_count 1] {
    set register [[get_property $path startpoint] instance]
    foreach clock_pin [get_pins -of_objects $register] {
      if {[get_property $clock_pin is_register_clock]} {
        lappend arrivals [slow_arrival $clock_pin]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "no output register is timed against $port"
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $forwarded_lead}]
  set c2p    [get_full_name [get_pins [$pad getName]/c2p]]

  # Delay cells go in front of the gate, the longest first. One that
  # overshoots the target is swapped for the next shorter one.
  while {[slow_arrival $c2p] < $target - $forwarded_tolerance} {
    set box   [$gate getBBox]
    set delay [insert_buffer -buffer_cell [lindex $delay_cells 0] \
      -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name ${port}_delay -net_name ${port}_delay]
    lappend forwarded_chain($port) [get_full_name $delay]
    estimate_parasitics -placement
    foreach cell [lrange $delay_cells 1 end] {
      if {[slow_arrival $c2p] <= $target + $forwarded_tolerance} {
        break
      }
      replace_cell $delay $cell
      estimate_parasitics -placement
    }
    if {[slow_arrival $c2p] > $target + $forwarded_tolerance} {
      break
    }
  }
  set_dont_touch $forwarded_chain($port)
  puts [format "cts: %s pad input at %.3f ns, registers at %.3f ns (slow)" \
    $port [slow_arrival $c2p] [expr {$target + $forwarded_lead}]]
}

detailed_placement

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A grade may carry spare cell clusters for later metal-only changes.
if {[info exists spare_mix]} {
  source $::env(FLOW_DIR)/spares.tcl
}

detailed_placement
check_placement
estimate_parasitics -placement

global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def

set clock_report $reports/cts_clock.txt
source $::env(FLOW_DIR)/report_clock.tcl
set stage cts
source $::env(FLOW_DIR)/report_timing.tcl
