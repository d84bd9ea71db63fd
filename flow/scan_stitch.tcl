# ============================================================================
# scan_stitch.tcl    eight balanced chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Geometry and clock branches
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A branch is the root gate, clock mux or port that a flop's clock comes
# from, through buffers, inverters and inferred clock gates.
proc branch_of {iterm} {
  upvar #0 root_gates root_gates root_gate_masters root_gate_masters
  upvar #0 scan_gate_masters scan_gate_masters buffer_masters buffer_masters
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "[$net getName]/$inverted"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match $root_gates [$inst getName]] && $master in $root_gate_masters} {
      return "[$inst getName]/$inverted"
    }
    if {$master in $scan_gate_masters} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set through 0
    foreach pattern $buffer_masters {
      if {[string match $pattern $master]} {
        set through 1
      }
    }
    if {!$through} {
      return "[$inst getName]/$inverted"
    }
    if {[string match *inv* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return "open/$inverted"
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    set branch($inst) [branch_of [$inst findITerm CLK]]
    set where($inst)  [centre $inst]
    lappend flops $inst
  }
}

# Branches behind the root gates and the core clock pad form the main
# domain. Every other branch is a side clock of its own.
set main_pad [pad_of_port $block $scan_main_clock]
foreach name [lsort -unique [lmap inst $flops {set branch($inst)}]] {
  set stop [regsub {/[01]$} $name ""]
  set inst [$block findInst $stop]
  if {$inst ne "NULL" && ($inst eq $main_pad
      || ([string match $root_gates $stop] && [[$inst getMaster] getName] in $root_gate_masters))} {
    set domain($name) main
  } else {
    set domain($name) $name
  }
}

# The data of a flop come from the first driver ahead of its D pin that is
# no buffer or inverter. Repair buffers a shared tie net, for one.
proc data_source {inst} {
  upvar #0 buffer_masters buffer_masters
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    set through 0
    foreach pattern $buffer_masters {
      if {[string match $pattern $master]} {
        set through 1
      }
    }
    if {!$through} {
      return $source
    }
    set net [[$source findITerm A] getNet]
  }
  return NULL
}

# A flop whose data come from a pad, a constant or a flop of another branch
# may be a synchronizer's first stage, and never ends a chain. Of those, a
# synchronizer's first stage proper takes a constant (a reset
# synchronizer), a flop of another branch, or the pad of an asynchronous
# input, and ends no branch segment either. A flop that captures a timed
# input, such as a sample pad, is none.
foreach inst $flops {
  set first_stage($inst)  0
  set synchronizer($inst) 0
  if {[[$inst findITerm D] getNet] eq "NULL"} {
    continue
  }
  set source [data_source $inst]
  if {$source eq "NULL"} {
    set first_stage($inst)  1
    set synchronizer($inst) 1
    continue
  }
  set source_master [[$source getMaster] getName]
  if {[string match PAD* [[$source getMaster] getType]]} {
    set first_stage($inst) 1
    foreach port $async_ports {
      if {$source eq [pad_of_port $block $port]} {
        set synchronizer($inst) 1
      }
    }
  } elseif {[string match sg13g2_tie* $source_master]
      || ($source_master in $scan_masters && $branch($source) ne $branch($inst))} {
    set first_stage($inst)  1
    set synchronizer($inst) 1
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chain i enters on the pad net of sample_g(i/2)[i%2] and leaves on
# drive_g(i/2)[i%2]. Flops are parted into quadrants of equal count, and each
# quadrant between the two chains whose pads lie on its side.
if {$scan_chains != 8} {
  error "the stitch parts flops into quadrants for 8 chains, not $scan_chains"
}

set test_mode_net [[[pad_of_port $block $scan_mode_port] findITerm p2c] getNet]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set group   [expr {$chain / 2}]
  set channel [expr {$chain % 2}]
  set in_pad($chain)  [pad_of_port $block "sample_g${group}\[$channel\]"]
  set out_pad($chain) [pad_of_port $block "drive_g${group}\[$channel\]"]
  set start($chain)   [centre $in_pad($chain)]
}

proc by_x {a b} {
  upvar #0 where where
  expr {[lindex $where($a) 0] - [lindex $where($b) 0]}
}
proc by_y {a b} {
  upvar #0 where where
  expr {[lindex $where($a) 1] - [lindex $where($b) 1]}
}
proc halves {items command} {
  set sorted [lsort -command $command $items]
  set half   [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Chains by the side and height of their scan-in pads.
set chain_order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_order [list $chain {*}$start($chain)]
}
set chain_order [lsort -real -index 1 $chain_order]
set chain_sides [list [lrange $chain_order 0 3] [lrange $chain_order 4 7]]

lassign [halves $flops by_x] west east
set side 0
foreach side_flops [list $west $east] {
  set side_chains [lsort -real -index 2 [lindex $chain_sides $side]]
  lassign [halves $side_flops by_y] south north
  set quadrant 0
  foreach quadrant_flops [list $south $north] {
    set pair [lrange $side_chains [expr {2 * $quadrant}] [expr {2 * $quadrant + 1}]]
    lassign [halves $quadrant_flops by_y] lower upper
    set members([lindex $pair 0 0]) $lower
    set members([lindex $pair 1 0]) $upper
    incr quadrant
  }
  incr side
}

# A chain takes each branch's flops in one segment, which must not end on
# a synchronizer's first stage. Where all of a chain's flops of one branch
# are such stages, one of them changes chains with the nearest flop of the
# same branch that may end a segment, taken from a chain that keeps another
# such flop of that branch. The chains keep their lengths.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set own {}
  foreach inst $members($chain) {
    dict lappend own $branch($inst) $inst
  }
  dict for {name insts} $own {
    if {[llength [lmap inst $insts {expr {$synchronizer($inst) ? [continue] : $inst}}]] > 0} {
      continue
    }
    set best ""
    for {set other 0} {$other < $scan_chains} {incr other} {
      if {$other == $chain} {
        continue
      }
      set candidates [lmap inst $members($other) {
        expr {$branch($inst) eq $name && !$synchronizer($inst) ? $inst : [continue]}
      }]
      if {[llength $candidates] < 2} {
        continue
      }
      foreach candidate $candidates {
        foreach inst $insts {
          set d [distance $where($candidate) $where($inst)]
          if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $other $candidate $inst]
          }
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best d other candidate inst
    set members($chain) [lreplace $members($chain) [lsearch -exact $members($chain) $inst] \
      [lsearch -exact $members($chain) $inst] $candidate]
    set members($other) [lreplace $members($other) [lsearch -exact $members($other) $candidate] \
      [lsearch -exact $members($other) $candidate] $inst]
    puts "scan_stitch: chain $chain takes [$candidate getName] from chain $other for [$inst getName]"
  }
}

# A grade may open each chain with the flop that captures its scan-in pad,
# so that the path from the sample pin to the first SCD pin stays inside
# that flop's own clock. The flop changes chains, where it must, with the
# flop of this chain nearest to it.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head_flop($chain) ""
  if {![info exists scan_head_capture] || !$scan_head_capture} {
    continue
  }
  set capture [lmap inst $flops {expr {[data_source $inst] eq $in_pad($chain) ? $inst : [continue]}}]
  if {[llength $capture] != 1} {
    error "scan-in pad [$in_pad($chain) getName] feeds [llength $capture] flops, not one"
  }
  set capture [lindex $capture 0]
  if {$capture ni $members($chain)} {
    for {set other 0} {$capture ni $members($other)} {incr other} {}
    set best ""
    foreach inst $members($chain) {
      set d [distance $where($capture) $where($inst)]
      if {!$first_stage($inst) && ($best eq "" || $d < [lindex $best 0])} {
        set best [list $d $inst]
      }
    }
    set given [lindex $best 1]
    set members($chain) [lreplace $members($chain) [lsearch -exact $members($chain) $given] \
      [lsearch -exact $members($chain) $given] $capture]
    set members($other) [lreplace $members($other) [lsearch -exact $members($other) $capture] \
      [lsearch -exact $members($other) $capture] $given]
    puts "scan_stitch: chain $chain takes [$capture getName] from chain $other for [$given getName]"
  }
  set head_flop($chain) $capture
}

# Walk each chain from its pad, nearest flop first, one branch at a time.
# A lockup latch on the launching clock will join two branches.
# The result is a list of branch segments. No scan link joins two side
# clocks (the returned clocks, the SPI clock), whose crossing no functional
# path has and the constraints leave unbounded.
proc walk {flops position {first ""}} {
  upvar #0 branch branch where where domain domain
  foreach inst $flops {
    lappend pending($branch($inst)) $inst
  }
  set segments {}
  set current main
  while {[array size pending] > 0} {
    set names [array names pending]
    if {$current ne "main"} {
      set allowed [lmap name $names {
        expr {$domain($name) in [list main $current] ? $name : [continue]}
      }]
      if {[llength $allowed] > 0} {
        set names $allowed
      }
    }
    set best ""
    foreach name $names {
      foreach inst $pending($name) {
        set d [distance $position $where($inst)]
        if {$best eq "" || $d < $best} {
          set best $d
          set next_branch $name
        }
      }
    }
    # a given first flop opens the chain
    if {$first ne ""} {
      set next_branch $branch($first)
      set position $where($first)
      set first ""
    }
    set current $domain($next_branch)
    set left $pending($next_branch)
    unset pending($next_branch)
    set segment {}
    while {[llength $left] > 0} {
      set best ""
      set index 0
      foreach inst $left {
        set d [distance $position $where($inst)]
        if {$best eq "" || $d < $best} {
          set best  $d
          set chosen $index
        }
        incr index
      }
      set inst [lindex $left $chosen]
      set left [lreplace $left $chosen $chosen]
      lappend segment $inst
      set position $where($inst)
    }
    lappend segments $segment
  }
  return $segments
}

# Where two side clocks still meet, because no core branch was left, the
# largest core segment but the last gives its second half to stand between
# them.
proc separate_sides {segments} {
  upvar #0 branch branch domain domain
  for {set round 0} {$round < 16} {incr round} {
    set meet -1
    for {set index 0} {$index < [llength $segments] - 1} {incr index} {
      set here  $domain($branch([lindex $segments $index 0]))
      set there $domain($branch([lindex $segments [expr {$index + 1}] 0]))
      if {$here ne "main" && $there ne "main" && $here ne $there} {
        set meet $index
        break
      }
    }
    if {$meet < 0} {
      return $segments
    }
    set largest -1
    set size 1
    for {set index 0} {$index < [llength $segments] - 1} {incr index} {
      set segment [lindex $segments $index]
      if {$domain($branch([lindex $segment 0])) eq "main" && [llength $segment] > $size} {
        set largest $index
        set size [llength $segment]
      }
    }
    if {$largest < 0} {
      return $segments
    }
    set segment [lindex $segments $largest]
    set half    [expr {[llength $segment] / 2}]
    set segments [lreplace $segments $largest $largest [lrange $segment 0 [expr {$half - 1}]]]
    set segments [linsert $segments [expr {$meet + 1}] [lrange $segment $half end]]
  }
  return $segments
}

# The chain ends on the last flop that may end it, which moves to a segment
# of its own at the end unless it is in the last segment already.
proc chain_end {segments} {
  upvar #0 first_stage first_stage
  set last [expr {[llength $segments] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set segment [lindex $segments $index]
    for {set position [expr {[llength $segment] - 1}]} {$position >= 0} {incr position -1} {
      set inst [lindex $segment $position]
      if {$first_stage($inst)} {
        continue
      }
      set segment [lreplace $segment $position $position]
      if {$index == $last} {
        return [lreplace $segments $index $index [linsert $segment end $inst]]
      }
      if {[llength $segment] == 0} {
        set segments [lreplace $segments $index $index]
      } else {
        set segments [lreplace $segments $index $index $segment]
      }
      return [linsert $segments end [list $inst]]
    }
  }
  error "a chain holds only synchronizer first stages"
}

# No branch segment ends on a first stage either, since the link that leaves
# a segment runs through a lockup latch, and a synchronizer's first stage
# must feed its second stage and scan links alone. The last flop of the
# segment that may end it moves to the end.
proc segment_ends {segments} {
  upvar #0 synchronizer synchronizer
  set result {}
  foreach segment $segments {
    if {$synchronizer([lindex $segment end])} {
      set moved 0
      for {set position [expr {[llength $segment] - 2}]} {$position >= 0} {incr position -1} {
        set inst [lindex $segment $position]
        if {!$synchronizer($inst)} {
          set segment [linsert [lreplace $segment $position $position] end $inst]
          set moved 1
          break
        }
      }
      if {!$moved} {
        error "a branch segment holds only synchronizer first stages:\
          [lmap inst $segment {$inst getName}]"
      }
    }
    lappend result $segment
  }
  return $result
}

set tie_high [$db findMaster $tie_high_master]
set lockup   [$db findMaster $lockup_master]
set report   {}
set lockups  0

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [concat {*}[segment_ends [separate_sides [chain_end \
    [walk $members($chain) $start($chain) $head_flop($chain)]]]]]

  # Stitch
  set scan_net   [[$in_pad($chain) findITerm p2c] getNet]
  set previous   ""
  set chain_lockups 0
  set link 0
  foreach inst $order {
    if {$previous ne "" && $branch($previous) ne $branch($inst)} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$link"]
      set tie   [odb::dbInst_create $block $tie_high "scan_lockup_tie_${chain}_$link"]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_${chain}_$link"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $scan_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set scan_net [odb::dbNet_create $block "scan_link_${chain}_$link"]
      [$latch findITerm Q] connect $scan_net
      lassign $where($previous) x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      incr link
      incr chain_lockups
    }
    [$inst findITerm SCD] connect $scan_net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_link_${chain}_$link"]
      incr link
    }
    set scan_net [$q getNet]
    set previous $inst
  }

  # The chain leaves on the kept scan_out net where synthesis left one, and
  # else on a multiplexer before the drive pad under test_mode.
  set out_net [$block findNet "$scan_out_net\[$chain\]"]
  if {$out_net ne "NULL" && [llength [$out_net getITerms]] > 1} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      } else {
        $iterm disconnect
        $iterm connect $scan_net
      }
    }
    set exit_by "$scan_out_net\[$chain\]"
  } else {
    set c2p      [$out_pad($chain) findITerm c2p]
    set func_net [$c2p getNet]
    set mux      [odb::dbInst_create $block [$db findMaster $scan_mux_master] "scan_out_mux_$chain"]
    set pad_net  [odb::dbNet_create $block "scan_out_pad_$chain"]
    $c2p disconnect
    [$mux findITerm A0] connect $func_net
    [$mux findITerm A1] connect $scan_net
    [$mux findITerm S]  connect $test_mode_net
    [$mux findITerm X]  connect $pad_net
    $c2p connect $pad_net
    lassign [centre $out_pad($chain)] x y
    lassign [centre [lindex $order end]] last_x last_y
    $mux setLocation [expr {($x + 3 * $last_x) / 4}] [expr {($y + 3 * $last_y) / 4}]
    $mux setPlacementStatus PLACED
    set exit_by "multiplexer at [$out_pad($chain) getName]"
  }

  set branches [llength [lsort -unique [lmap inst $order {set branch($inst)}]]]
  set path {}
  foreach inst $order {
    if {[lindex $path end] ne $domain($branch($inst))} {
      lappend path $domain($branch($inst))
    }
  }
  puts "scan: chain $chain passes [join $path { > }]"
  lappend report [format "%-6d %-30s %-30s %6d %8d %8d  %s" $chain \
    [$in_pad($chain) getName] [$out_pad($chain) getName] \
    [llength $order] $branches $chain_lockups $exit_by]
  set chain_flops($chain) [lmap inst $order {$inst getName}]
  incr lockups $chain_lockups
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set file [open $::env(STAGE_DIR)/reports/scan_chains.txt w]
puts $file [format "%-6s %-30s %-30s %6s %8s %8s  %s" chain "scan in" "scan out" flops branches lockups exit]
foreach line $report {
  puts $file $line
}
close $file

set file [open $::env(STAGE_DIR)/scan_chains.tcl w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $file "set scan_chain($chain) {"
  foreach name $chain_flops($chain) {
    puts $file "  $name"
  }
  puts $file "}"
}
close $file

puts "scan: [llength $flops] flops in $scan_chains chains with $lockups lockup latches"
foreach line $report {
  puts "scan: $line"
}
