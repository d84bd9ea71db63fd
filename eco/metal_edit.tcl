# ============================================================================
# metal_edit.tcl    fail_on_error on the spare cells of the routed 1.1 die
# ============================================================================
#
# A metal-only change: no cell is added, removed, resized or moved. The
# spares named in metal_settings.tcl are taken off their tie nets and wired
# into the 1.1 netlist, the spare flop joins a scan chain, and the wires of
# every net whose pins change are taken off for the route stage.

set ::clock_tree_built 1
set design_in $::env(DESIGN_IN)
source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_DIR)/metal_settings.tcl

set block   [ord::get_db_block]
set out     $::env(ECO_BUILD)
set reports $out/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Netlist procedures of the 1.1 edit
# ----------------------------------------------------------------------------

# The procedures of eco/edit.tcl (names, pins, clock branches, the patched
# netlist) are taken as they stand, without running its edit.
set file [open $::env(ECO_DIR)/edit.tcl]
set command ""
foreach line [split [read $file] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $file
foreach name {plain escaped register output_of driver_of logic_driver attach synth_pin leaf_nets
              sinks_of clock_root centre distance} {
  if {[info procs $name] eq ""} {
    error "metal: eco/edit.tcl has no procedure $name"
  }
}

foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set cut  [string first {$} $name]
  if {$cut > 0} {
    set register([string range $name 0 [expr {$cut - 1}]]) $inst
  }
}

set edited_nets {}
set functions   {}
set file [open $::env(ECO_SYNTH)]
set patched [read $file]
close $file

proc um {value} {
  format %.1f [expr {$value / 1000.0}]
}

proc place_of {inst} {
  lassign [centre $inst] x y
  return "([um $x], [um $y])"
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is used only if every input is still on a tie net of its own
# cluster and no output drives a net, so that no spare serves twice.
set used {}
set cut_ties {}

proc spare {cluster kind number} {
  global block used
  set inst [$block findInst ${cluster}_${kind}_$number]
  if {$inst eq "NULL"} {
    error "metal: no spare ${cluster}_${kind}_$number"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match ${cluster}_low_* [$net getName]]} {
        error "metal: [$inst getName] is not a free spare: [[$iterm getMTerm] getName] is not tied"
      }
    } elseif {$net ne "NULL"} {
      error "metal: [$inst getName] is not a free spare: it drives [$net getName]"
    }
  }
  if {![$inst isDoNotTouch]} {
    error "metal: [$inst getName] has lost the mark of a spare"
  }
  $inst setDoNotTouch 0
  lappend used $inst
  return $inst
}

# Taking an input off its tie net cuts one tie connection; the tie net's
# mark is cleared so that the net may change, and set again after routing.
proc wire_input {inst pin net} {
  global cut_ties
  set old [[$inst findITerm $pin] getNet]
  if {$old ne "NULL" && [string match spare_*_low_* [$old getName]]} {
    lappend cut_ties [list [$inst getName] $pin [$old getName]]
    $old setDoNotTouch 0
  }
  attach $inst $pin $net
}

set new_nets {}
proc new_net {name} {
  global block new_nets
  lappend new_nets $name
  if {[$block findNet $name] ne "NULL"} {
    error "metal: net $name is already in the database"
  }
  odb::dbNet_create $block $name
}

# ----------------------------------------------------------------------------
# fail_on_error flop
# ----------------------------------------------------------------------------

# The patched netlist gives the flop the clock gate of fail_mask and write
# data bit 16; the spare takes a leaf of a gate of that enable in the 1.1
# die, the reset net of the mask flops and a scan enable net nearby.
set synth_flop "$flop_name\$_DFFE_PP0P_"
set gate_net   [synth_pin $patched $synth_flop CLK]
set source     [synth_pin $patched $synth_flop D]
set siblings {}
foreach bit {0 1 2 3} {
  if {[synth_pin $patched "$mask_name\[$bit\]\$_DFFE_PP0P_" CLK] eq $gate_net} {
    lappend siblings [register "$mask_name\[$bit\]"]
  }
}
if {[llength $siblings] == 0} {
  error "metal: $flop_name has no clock gate of fail_mask in the patched netlist"
}

set flop [spare $flop_cluster flop 0]
set flop_place [centre $flop]

# every gate on the same enable as the mask flops' gates
set gates {}
foreach sibling $siblings {
  set net [[$sibling findITerm CLK] getNet]
  while {1} {
    set driver [[driver_of $net] getInst]
    if {[[$driver getMaster] getName] in $scan_gate_masters} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  lappend gates $driver
}
set enables [lsort -unique [lmap gate $gates {logic_driver [[$gate findITerm GATE] getNet]}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_gate_masters
      && [logic_driver [[$inst findITerm GATE] getNet]] in $enables} {
    lappend gates $inst
  }
}
# The flop joins the leaf whose buffer is nearest, so that its clock is a
# short branch near the leaf's driver.
set leaf ""
foreach gate [lsort -unique $gates] {
  foreach net [leaf_nets $gate] {
    set sinks [sinks_of $net]
    if {[llength $sinks] >= $max_leaf_sinks} {
      continue
    }
    set cost [distance $flop_place [centre [[driver_of $net] getInst]]]
    if {$leaf eq "" || $cost < $leaf_cost} {
      set leaf      $net
      set leaf_cost $cost
      set leaf_gate $gate
    }
  }
}
if {$leaf eq ""} {
  error "metal: every leaf of the CONTROL clock gates holds $max_leaf_sinks sinks"
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set reset ""
foreach sibling $siblings {
  set net [[$sibling findITerm RESET_B] getNet]
  if {[loads $net] < $max_fanout && ($reset eq "" || [loads $net] < [loads $reset])} {
    set reset $net
  }
}
if {$reset eq ""} {
  error "metal: every reset net of the fail_mask flops holds $max_fanout loads"
}

set enable ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[distance $flop_place [centre $inst]] > $enable_reach * 1000} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL" && [loads $net] < $max_fanout
      && ($enable eq "" || [loads $net] < [loads $enable])} {
    set enable $net
  }
}
if {$enable eq ""} {
  error "metal: no scan enable net with fewer than $max_fanout loads within $enable_reach um"
}

# Write data bit 16 reaches the flop through the spare buffer next to its
# register.
set data_buffer [spare $data_cluster buf 0]
set data_net    [new_net eco12_fail_on_error_d]
wire_input $data_buffer A [output_of [register $source]]
attach     $data_buffer X $data_net
lappend functions [format "%-24s %s = BUF(%s)" [$data_buffer getName] [$data_net getName] \
  [[output_of [register $source]] getName]]

set foe [new_net [escaped $flop_name]]
wire_input $flop D       $data_net
wire_input $flop CLK     $leaf
wire_input $flop RESET_B $reset
wire_input $flop SCE     $enable
attach     $flop Q       $foe

# ----------------------------------------------------------------------------
# Error term of the fail pin
# ----------------------------------------------------------------------------

# The 1.1 mask gate of each group takes the flag through the NAND2 pair in
# place of the flag itself: B_N = any_fail | (error & fail_on_error).
proc and_or {cluster prefix a b keep sink pin} {
  global foe functions
  set first  [spare $cluster nand2 0]
  set second [spare $cluster nand2 1]
  set invert [spare $cluster inv 0]
  set term   [new_net ${prefix}_term]
  set inv    [new_net ${prefix}_keep_n]
  set result [new_net ${prefix}_out]
  wire_input $first  A $a
  wire_input $first  B $b
  attach     $first  Y $term
  wire_input $invert A $keep
  attach     $invert Y $inv
  wire_input $second A $term
  wire_input $second B $inv
  attach     $second Y $result
  attach     $sink $pin $result
  lappend functions [format "%-24s %s = NAND2(%s, %s)" [$first getName] [$term getName] [$a getName] [$b getName]]
  lappend functions [format "%-24s %s = INV(%s)" [$invert getName] [$inv getName] [$keep getName]]
  lappend functions [format "%-24s %s = NAND2(%s, %s) -> %s/%s" [$second getName] [$result getName] \
    [$term getName] [$inv getName] [$sink getName] $pin]
}

foreach {group cluster} $error_clusters {
  set gate [$block findInst eco_fail_unmasked_$group]
  if {$gate eq "NULL"} {
    error "metal: no 1.1 mask gate eco_fail_unmasked_$group"
  }
  set flag [output_of [register u_core.u_group$group.u_cmp.any_fail]]
  if {[[$gate findITerm B_N] getNet] ne $flag} {
    error "metal: eco_fail_unmasked_$group does not take the flag of group $group"
  }
  set error_net [output_of [register u_core.u_group$group.error]]
  and_or $cluster eco12_fail_error_$group $error_net $foe $flag $gate B_N
}

# ----------------------------------------------------------------------------
# CONTROL read-back
# ----------------------------------------------------------------------------

# A CONTROL read loaded 0 into read_data[16] in 1.1. The bit now takes
# fail_on_error in exactly that case, and the 1.1 data stays the OR's other
# term, as for fail_mask in 1.1.
set read_flop [register "u_core.u_spi.u_regs.read_data\[16\]"]
set decode    [$block findNet $control_read]
if {$decode eq "NULL"} {
  error "metal: no CONTROL read decode net $control_read"
}
and_or $read_cluster eco12_read_control_16 $decode $foe [[$read_flop findITerm D] getNet] $read_flop D

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# The flop goes into one of the shortest chains, between two adjacent flops
# of its own clock root: after a flop on its own clock leaf where a shortest
# chain has one, so that the shift path into it sees no skew, and else the
# pair nearest to it.
source $::env(CHAIN_LIST)
set chain_ids [lsort -integer [array names scan_chain]]
foreach chain $chain_ids {
  set members($chain) {}
  foreach name $scan_chain($chain) {
    lappend members($chain) [$block findInst [escaped $name]]
  }
  if {"NULL" in $members($chain)} {
    error "metal: chain $chain names a flop that is not in the start database"
  }
}

set root [clock_root [lindex $siblings 0]]
if {[clock_root $flop] ne $root} {
  error "metal: [$flop getName] is not on the clock root $root of the CONTROL register"
}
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
    set cost [expr {[distance $flop_place [centre $before]] + [distance $flop_place [centre $after]]}]
    set apart [expr {[[$before findITerm CLK] getNet] ne $leaf}]
    if {$best eq "" || $apart < [lindex $best 3]
        || ($apart == [lindex $best 3] && $cost < [lindex $best 0])} {
      set best [list $cost $chain $k $apart]
    }
  }
}
if {$best eq ""} {
  error "metal: no pair of flops on clock root $root in the shortest chains"
}
lassign $best cost chain k apart
set before [lindex $members($chain) [expr {$k - 1}]]
set after  [lindex $members($chain) $k]
if {[[$after findITerm SCD] getNet] ne [output_of $before]} {
  error "metal: [$after getName] does not shift from [$before getName]"
}
wire_input $flop  SCD [output_of $before]
attach     $after SCD $foe
set members($chain) [linsert $members($chain) $k $flop]
set insertion [format "chain %d, after %s (%s), before %s, %s um of scan wire" $chain \
  [plain [$before getName]] [expr {$apart ? "another clock branch" : "the same leaf"}] \
  [plain [$after getName]] [um $cost]]

set file [open $out/scan_chains.tcl w]
puts $file "# scan chains of the release 1.2 ECO, written by eco/metal_edit.tcl"
foreach chain $chain_ids {
  puts $file "set scan_chain($chain) \{"
  foreach inst $members($chain) {
    puts $file "  [plain [$inst getName]]"
  }
  puts $file "\}"
}
close $file

set file [open $::env(CHAIN_REPORT)]
set lines [split [string trimright [read $file]] \n]
close $file
set report [open $reports/scan_chains.txt w]
foreach line $lines {
  if {[regexp {^(\s*([0-9]+)\s+\S+\s+\S+\s+)([0-9]+)(.*)$} $line -> head number flops tail]} {
    set line [format "%s%*d%s" $head [string length $flops] [llength $members($number)] $tail]
  }
  puts $report $line
}
close $report

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed anew; no cell
# has moved, so every other wire still reaches its pins.
set changed [lsort -unique $edited_nets]
set ripped 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: changed net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set file [open $out/changed_nets.txt w]
puts $file [join $changed \n]
close $file

set file [open $out/used_spares.txt w]
puts $file [join [lmap inst $used {$inst getName}] \n]
close $file

# The used spares and their cut tie nets lost their marks for the edit and
# the route; the stage after routing sets these and every other 1.1 mark
# again from marks.txt.
set file [open $out/marks.txt w]
puts $file "# dont_touch marks of the 1.1 die, written by eco/metal_edit.tcl"
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || $inst in $used} {
    puts $file "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getName] in [lmap cut $cut_ties {lindex $cut 2}]} {
    puts $file "net [$net getName]"
  }
}
close $file

set file [open $reports/metal_edit.txt w]
puts $file "release 1.2 metal-only edit of the routed 1.1 die"
puts $file ""
puts $file [format "%-34s %8d" "spares used" [llength $used]]
foreach inst $used {
  puts $file [format "  %-28s %-18s %s" [$inst getName] [[$inst getMaster] getName] [place_of $inst]]
}
puts $file [format "%-34s %8d" "tie connections cut" [llength $cut_ties]]
foreach cut $cut_ties {
  puts $file [format "  %-28s %-8s from %s" {*}$cut]
}
puts $file "functions"
foreach line $functions {
  puts $file "  $line"
}
puts $file "fail_on_error flop [$flop getName] at [place_of $flop]"
puts $file "  CLK      [$leaf getName], a leaf of [$leaf_gate getName], [llength [sinks_of $leaf]] sinks with it, its buffer [um $leaf_cost] um away"
puts $file "  D        [[[$flop findITerm D] getNet] getName], from [$data_buffer getName]"
puts $file "  RESET_B  [$reset getName], [loads $reset] loads with it"
puts $file "  SCE      [$enable getName], [loads $enable] loads with it"
puts $file "  scan     $insertion"
puts $file [format "%-34s %8d" "nets changed" [llength $changed]]
puts $file [format "%-34s %8d" "  of which new" [llength $new_nets]]
puts $file [format "%-34s %8d" "  wires taken off" $ripped]
close $file
puts [read [open $reports/metal_edit.txt]]

write_db  $out/edit.odb
write_def $out/edit.def
