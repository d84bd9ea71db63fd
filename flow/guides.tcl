# ============================================================================
# guides.tcl    pad registers, clock muxes and unit regions
# ============================================================================
#
# Runs after the scan swap, which would lose the places of the flops.

set block [ord::get_db_block]
set dbu   [[ord::get_db] getDbuPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Legal spots beside the pads
# ----------------------------------------------------------------------------

# A cell goes to the free site nearest the middle of the pad's inner edge,
# and is fixed there, so that placement leaves the pad path short.
set taken {}
proc place_near {inst pad} {
  global block core taken
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMax] <= [$core xMin]} { set x [$core xMin] }
  if {[$box xMin] >= [$core xMax]} { set x [$core xMax] }
  if {[$box yMax] <= [$core yMin]} { set y [$core yMin] }
  if {[$box yMin] >= [$core yMax]} { set y [$core yMax] }

  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set r    [$row getBBox]
    set site [[$row getSite] getWidth]
    if {[$r dx] < $width} {
      continue
    }
    set row_y [$r yMin]
    set spot  [expr {min(max($x - $width / 2, [$r xMin]), [$r xMax] - $width)}]
    set spot  [expr {[$r xMin] + (($spot - [$r xMin]) / $site) * $site}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set try [expr {$spot + $step * 2 * $width / $site * $site}]
      if {$try < [$r xMin] || $try + $width > [$r xMax]} {
        continue
      }
      set free 1
      foreach used $taken {
        lassign $used ux0 uy ux1
        if {$uy == $row_y && $try < $ux1 && $try + $width > $ux0} {
          set free 0
          break
        }
      }
      if {$free} {
        set cost [expr {abs($try + $width / 2 - $x) + abs($row_y + [$r dy] / 2 - $y)}]
        if {$best eq "" || $cost < $best} {
          set best  $cost
          set place [list $try $row_y [$row getOrient]]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site near [$pad getName] for [$inst getName]"
  }
  lassign $place px py orient
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus FIRM
  lappend taken [list $px $py [expr {$px + $width}]]
}

proc is_flop {inst} {
  global scan_masters
  expr {[[$inst getMaster] getName] in $scan_masters}
}

# ----------------------------------------------------------------------------
# Output registers and sample capture flops
# ----------------------------------------------------------------------------

# The register behind an output pad is found through the few gates of the
# pad logic. The capture flops of an input pad read its net directly.
set pad_registers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp $pad_register_ports $port]} {
    continue
  }
  set pad [pad_of_port $block $port]
  set c2p [$pad findITerm c2p]
  set found {}
  if {$c2p ne "NULL" && [$c2p getNet] ne "NULL"} {
    set front [list [$c2p getNet]]
    for {set depth 0} {$depth < 4 && [llength $found] == 0} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[is_flop $inst]} {
            lappend found $inst
          } elseif {[[$inst getMaster] isCore]} {
            # A multiplexer's select carries test_mode, not the data.
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"
                  && [[$input getMTerm] getName] ni {S}} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set front $next
    }
  } else {
    foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  foreach inst [lsort -unique $found] {
    place_near $inst $pad
    incr pad_registers
  }
}
puts "guides: $pad_registers pad registers placed beside their pads"

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------

# A test clock mux sits beside the pad of its functional clock, which keeps
# the returned clocks' trees as short as their data paths.
foreach inst [$block getInsts] {
  if {![string match $clock_mux_cells [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm $clock_mux_input] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      place_near $inst [$iterm getInst]
    }
  }
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

# Only registers keep their unit's name in the flat netlist. Their logic
# follows them in placement.
foreach {name box members} $regions {
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" || ![[$inst getMaster] isCore]} {
      continue
    }
    foreach pattern $members {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "guides: $count cells held to region $name"
}
