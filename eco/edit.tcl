# ============================================================================
# edit.tcl    fail mask patch, chain insertion and spare cells
# ============================================================================

set ::clock_tree_built 1
set design_in $::env(DESIGN_IN)
source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_DIR)/settings.tcl
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set db      [ord::get_db]
set out     $::env(ECO_BUILD)
set reports $out/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Names and edits
# ----------------------------------------------------------------------------

# A register goes by its RTL name: the instance name without the escapes
# and without the suffix that synthesis appends after '$'.
proc plain {name} {
  string map {\\ {}} $name
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set cut  [string first {$} $name]
  if {$cut > 0} {
    set register([string range $name 0 [expr {$cut - 1}]]) $inst
  }
}

proc register {name} {
  global register
  if {![info exists register($name)]} {
    error "edit: no register $name in the start database"
  }
  return $register($name)
}

proc output_of {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "edit: [$inst getName] drives no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Every net whose pins change is listed, so that the route stage rips up
# its wires and routes it anew.
set edited_nets {}
set new_cells   {}

proc attach {inst pin net} {
  global edited_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend edited_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend edited_nets [$net getName]
}

proc new_cell {name master} {
  global block db new_cells
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "edit: no cell $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "edit: $name is already in the database"
  }
  set inst [odb::dbInst_create $block $cell $name]
  lappend new_cells $inst
  return $inst
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "edit: net $name is already in the database"
  }
  odb::dbNet_create $block $name
}

# The first driver ahead of a net that is no buffer or inverter pair: the
# hold buffers of the routed die stand between some gates and their flops.
proc logic_driver {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "edit: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# ----------------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------------

# The synthesized patched RTL gives each new register's data source and
# the clock gate that it joins.
set file [open $::env(ECO_SYNTH)]
set patched [read $file]
close $file

proc synth_pin {text instance pin} {
  set start [string first "\\$instance " $text]
  if {$start < 0} {
    error "edit: $instance is not in the patched netlist"
  }
  set body [string range $text $start [string first ";" $text $start]]
  if {![regexp "\\.$pin\\(\\s*(\\S+)\\s*\\)" $body -> net]} {
    error "edit: $instance has no pin $pin in the patched netlist"
  }
  string trimleft $net \\
}

proc synth_driver {text net pin} {
  set at [string first ".$pin\($net\)" $text]
  if {$at < 0} {
    error "edit: no $pin drives $net in the patched netlist"
  }
  set head [string range $text [expr {[string last ";" $text $at] + 1}] $at]
  if {![regexp {^\s*(\S+)\s+(\S+)\s*\(} $head -> master instance]} {
    error "edit: cannot read the cell that drives $net in the patched netlist"
  }
  list $master [string trimleft $instance \\]
}

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------

# Sinks hang on the leaf nets below a clock gate, through its buffers.
proc leaf_nets {gate} {
  set leaves {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}

# The root that a flop's clock comes from, through buffers, inverters and
# inferred clock gates, with the number of inversions.
proc clock_root {inst} {
  global scan_gate_masters
  set net      [[$inst findITerm CLK] getNet]
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "[$net getName]/$inverted"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match $::root_gates [$source getName]] && $master in $::root_gate_masters} {
      return "[$source getName]/$inverted"
    } elseif {$master in $scan_gate_masters} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$source findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return "[$source getName]/$inverted"
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Fail mask registers
# ----------------------------------------------------------------------------

# Each bit joins the clock gate that the patched netlist gives it, on the
# leaf with the fewest sinks, and takes its reset and scan enable from a
# flop on that leaf.
set mask_flops {}
foreach group {0 1 2 3} {
  set name      "u_core.u_spi.u_regs.fail_mask\[$group\]"
  set synth     "$name\$_DFFE_PP0P_"
  set source    [synth_pin $patched $synth D]
  set gate_net  [synth_pin $patched $synth CLK]
  lassign [synth_driver $patched $gate_net GCLK] gate_master gate_name
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL" || [[$gate getMaster] getName] ne $gate_master} {
    error "edit: clock gate $gate_name of $name is not in the start database"
  }

  # Synthesis gives one enable several gates of at most 8 sinks, and any
  # gate of that enable serves.
  set enable [logic_driver [[$gate findITerm GATE] getNet]]
  set leaf ""
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ne $gate_master
        || [logic_driver [[$other findITerm GATE] getNet]] ne $enable} {
      continue
    }
    foreach net [leaf_nets $other] {
      if {$leaf eq "" || [llength [sinks_of $net]] < [llength [sinks_of $leaf]]} {
        set leaf $net
        set gate_name [$other getName]
      }
    }
  }
  if {[llength [sinks_of $leaf]] >= $max_leaf_sinks} {
    error "edit: every leaf of the gates of $name holds $max_leaf_sinks sinks"
  }
  set sibling [lindex [sinks_of $leaf] 0]

  set flop [new_cell [escaped $synth] [[$sibling getMaster] getName]]
  set mask_net($group) [new_net [escaped $name]]
  attach $flop Q       $mask_net($group)
  attach $flop D       [output_of [register $source]]
  attach $flop CLK     $leaf
  attach $flop RESET_B [[$sibling findITerm RESET_B] getNet]
  attach $flop SCE     [[$sibling findITerm SCE] getNet]
  set near($flop) $sibling
  lappend mask_flops $flop
  puts "edit: $name on [$leaf getName] below $gate_name, data from $source"
}

# ----------------------------------------------------------------------------
# Fail pin
# ----------------------------------------------------------------------------

# The 1.0 OR of the group flags stays, and each of its inputs is taken
# through a gate that passes the flag only while the group's bit is clear.
set fail_flop [register u_core.u_sync.fail]
set fail_or   [logic_driver [[$fail_flop findITerm D] getNet]]
foreach group {0 1 2 3} {
  set flag [output_of [register u_core.u_group$group.u_cmp.any_fail]]
  set pin ""
  foreach iterm [$fail_or getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $flag} {
      set pin [[$iterm getMTerm] getName]
    }
  }
  if {$pin eq ""} {
    error "edit: [$fail_or getName] does not take the flag of group $group"
  }
  set gate [new_cell eco_fail_unmasked_$group sg13g2_nor2b_1]
  set net  [new_net eco_fail_unmasked_${group}_out]
  attach $gate A   $mask_net($group)
  attach $gate B_N $flag
  attach $gate Y   $net
  attach $fail_or $pin $net
}

# ----------------------------------------------------------------------------
# CONTROL read-back
# ----------------------------------------------------------------------------

# A register read of CONTROL loaded 0 into read_data[15:12] in 1.0. Those
# bits now take the mask in exactly that case, so each flop's 1.0 data
# stays as the OR's other term.
proc and_tree {prefix nets} {
  set level 0
  while {[llength $nets] > 1} {
    set next {}
    for {set i 0} {$i < [llength $nets]} {incr i 4} {
      set group [lrange $nets $i [expr {$i + 3}]]
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set gate [new_cell ${prefix}_and_${level}_$i sg13g2_and[llength $group]_1]
      set net  [new_net ${prefix}_and_${level}_${i}_out]
      foreach pin {A B C D} input $group {
        if {$input ne ""} {
          attach $gate $pin $input
        }
      }
      attach $gate X $net
      lappend next $net
    }
    set nets $next
    incr level
  }
  return [lindex $nets 0]
}

proc field_bits {field width value} {
  set zeros {}
  set ones  {}
  for {set bit 0} {$bit < $width} {incr bit} {
    set net [output_of [register "u_core.u_spi.u_regs.$field\[$bit\]"]]
    if {($value >> $bit) & 1} {
      lappend ones $net
    } else {
      lappend zeros $net
    }
  }
  list $zeros $ones
}

set zeros {}
set ones  {}
foreach {field width value} [list address_q 16 $control_address command_q 8 $register_read \
    state_q $state_width $state_execute] {
  lassign [field_bits $field $width $value] field_zeros field_ones
  lappend zeros {*}$field_zeros
  lappend ones  {*}$field_ones
}

set terms $ones
for {set i 0} {$i < [llength $zeros]} {incr i 4} {
  set group [lrange $zeros $i [expr {$i + 3}]]
  set gate  [new_cell eco_control_read_zero_$i sg13g2_nor[llength $group]_1]
  set net   [new_net eco_control_read_zero_${i}_out]
  foreach pin {A B C D} input $group {
    if {$input ne ""} {
      attach $gate $pin $input
    }
  }
  attach $gate Y $net
  lappend terms $net
}
set control_read [and_tree eco_control_read $terms]

foreach group {0 1 2 3} {
  set bit  [expr {12 + $group}]
  set flop [register "u_core.u_spi.u_regs.read_data\[$bit\]"]
  set data [[$flop findITerm D] getNet]
  set gate [new_cell eco_read_mask_$bit sg13g2_a21o_1]
  set net  [new_net eco_read_mask_${bit}_out]
  attach $gate A1 $control_read
  attach $gate A2 $mask_net($group)
  attach $gate B1 $data
  attach $gate X  $net
  attach $flop D  $net
}

# ----------------------------------------------------------------------------
# Placement of the patch
# ----------------------------------------------------------------------------

# Every cell of 1.0 is locked, so that legalization moves only new cells,
# and takes its own status again afterwards.
remove_fillers
foreach inst $new_cells {
  set is_new($inst) 1
}
foreach inst [$block getInsts] {
  if {![info exists is_new($inst)]} {
    set status($inst) [$inst getPlacementStatus]
    if {$status($inst) eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# A new cell starts at the mean place of the placed cells on its signal
# nets, leaving out nets of more than 16 pins (clocks, resets, scan enable).
proc place_near {cells} {
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer ne $inst && [$peer isPlaced]} {
            lassign [centre $peer] x y
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $cells {
    if {![$inst isPlaced]} {
      error "edit: [$inst getName] has no placed neighbour"
    }
  }
}

set patch_cells $new_cells
place_near $patch_cells

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each new flop goes into one of the shortest chains, between two adjacent
# flops of its own clock root, the pair nearest to it, so that no lockup
# latch is needed and the chains stay within one flop of each other.
source $::env(CHAIN_LIST)
set chain_ids [lsort -integer [array names scan_chain]]
foreach chain $chain_ids {
  set members($chain) {}
  foreach name $scan_chain($chain) {
    lappend members($chain) [$block findInst [escaped $name]]
  }
  if {"NULL" in $members($chain)} {
    error "edit: chain $chain names a flop that is not in the start database"
  }
}

set insertions {}
foreach flop $mask_flops {
  set root  [clock_root $near($flop)]
  set place [centre $flop]
  set shortest [tcl::mathfunc::min {*}[lmap chain $chain_ids {llength $members($chain)}]]
  set best ""
  foreach chain $chain_ids {
    if {[llength $members($chain)] != $shortest} {
      continue
    }
    set list $members($chain)
    for {set k 1} {$k < [llength $list]} {incr k} {
      set before [lindex $list [expr {$k - 1}]]
      set after  [lindex $list $k]
      if {[clock_root $before] ne $root || [clock_root $after] ne $root} {
        continue
      }
      set cost [expr {[distance $place [centre $before]] + [distance $place [centre $after]]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $k]
      }
    }
  }
  if {$best eq ""} {
    error "edit: no pair of flops on [$flop getName]'s clock root in the shortest chains"
  }
  lassign $best cost chain k
  set after [lindex $members($chain) $k]
  attach $flop SCD [[$after findITerm SCD] getNet]
  attach $after SCD [output_of $flop]
  set members($chain) [linsert $members($chain) $k $flop]
  lappend insertions [format "%-44s chain %d, before %s, %.0f um of scan wire" \
    [plain [$flop getName]] $chain [plain [$after getName]] [expr {$cost / 1000.0}]]
}

set file [open $out/scan_chains.tcl w]
puts $file "# scan chains of the release 1.1 ECO, written by eco/edit.tcl"
foreach chain $chain_ids {
  puts $file "set scan_chain($chain) \{"
  foreach inst $members($chain) {
    puts $file "  [plain [$inst getName]]"
  }
  puts $file "\}"
}
close $file

# The 1.0 chain report with the new lengths
set file [open $::env(CHAIN_REPORT)]
set lines [split [string trimright [read $file]] \n]
close $file
set report [open $reports/scan_chains.txt w]
foreach line $lines {
  if {[regexp {^(\s*([0-9]+)\s+\S+\s+\S+\s+)([0-9]+)(.*)$} $line -> head chain flops tail]} {
    set line [format "%s%*d%s" $head [string length $flops] [llength $members($chain)] $tail]
  }
  puts $report $line
}
close $report

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters go where the logic is: the core is cut into tiles, and each
# tile with logic gets clusters by its share of the logic cells.
set core [$block getCoreArea]
set tile_w [expr {([$core xMax] - [$core xMin]) / $spare_tiles}]
set tile_h [expr {([$core yMax] - [$core yMin]) / $spare_tiles}]
set total 0
set tile_count {}
foreach inst $new_cells {
  set is_new($inst) 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller] || [info exists is_new($inst)]} {
    continue
  }
  lassign [centre $inst] x y
  set tile [list [expr {($x - [$core xMin]) / $tile_w}] [expr {($y - [$core yMin]) / $tile_h}]]
  if {![dict exists $tile_count $tile]} {
    dict set tile_count $tile 0
    dict set tile_x $tile 0
    dict set tile_y $tile 0
  }
  dict incr tile_count $tile
  dict set tile_x $tile [expr {[dict get $tile_x $tile] + $x}]
  dict set tile_y $tile [expr {[dict get $tile_y $tile] + $y}]
  incr total
}

set spare_cells {}
set spare_ties  {}
set cluster_count 0
foreach tile [lsort [dict keys $tile_count]] {
  set count [dict get $tile_count $tile]
  if {$count < $spare_min_cells} {
    continue
  }
  set clusters [expr {max(1, round(double($spare_clusters) * $count / $total))}]
  set mean_x [expr {[dict get $tile_x $tile] / $count}]
  set mean_y [expr {[dict get $tile_y $tile] / $count}]
  lassign $tile column row
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    # clusters of one tile stand apart on a circle round the logic's mean
    set angle [expr {6.2832 * $cluster / $clusters}]
    set radius [expr {$clusters > 1 ? min($tile_w, $tile_h) / 4 : 0}]
    set x [expr {round($mean_x + $radius * cos($angle))}]
    set y [expr {round($mean_y + $radius * sin($angle))}]
    set prefix "spare_${column}_${row}_$cluster"
    set inputs {}
    foreach {kind master number} $spare_mix {
      for {set n 0} {$n < $number} {incr n} {
        set inst [new_cell ${prefix}_${kind}_$n $master]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spare_cells $inst
        dict incr spare_kinds $kind
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
    for {set i 0} {$i < [llength $inputs]} {incr i $spare_tie_fanout} {
      set tie [new_cell ${prefix}_tie_$i $spare_tie_master]
      set net [new_net ${prefix}_low_$i]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      attach $tie L_LO $net
      foreach iterm [lrange $inputs $i [expr {$i + $spare_tie_fanout - 1}]] {
        attach [$iterm getInst] [[$iterm getMTerm] getName] $net
      }
      $net setDoNotTouch 1
      lappend spare_ties $tie
    }
    incr cluster_count
  }
}

# Spares and their ties are left alone by every later repair.
foreach inst [concat $spare_cells $spare_ties] {
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

global_connect
detailed_placement -max_displacement $eco_displacement
check_placement

foreach inst [array names status] {
  $inst setPlacementStatus $status($inst)
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set file [open $out/edited_nets.txt w]
foreach name [lsort -unique $edited_nets] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file

set file [open $out/patch_cells.txt w]
foreach inst $patch_cells {
  puts $file [$inst getName]
}
close $file

set file [open $reports/eco_edit.txt w]
puts $file [format "%-34s %8d" "patch cells" [llength $patch_cells]]
foreach inst $patch_cells {
  puts $file [format "  %-48s %-18s %s" [plain [$inst getName]] [[$inst getMaster] getName] [centre $inst]]
}
puts $file [format "%-34s %8d" "spare clusters" $cluster_count]
foreach {kind master number} $spare_mix {
  puts $file [format "  %-10s %-18s %8d" $kind $master [dict get $spare_kinds $kind]]
}
puts $file [format "  %-10s %-18s %8d" tie $spare_tie_master [llength $spare_ties]]
puts $file [format "%-34s %8d" "spare cells" [llength $spare_cells]]
puts $file [format "%-34s %8d" "nets edited" [llength [lsort -unique $edited_nets]]]
puts $file "chain insertions"
foreach line $insertions {
  puts $file "  $line"
}
close $file
puts [read [open $reports/eco_edit.txt]]

write_db  $out/edit.odb
write_def $out/edit.def
