# ============================================================================
# spares.tcl    spare cell clusters for later metal-only changes
# ============================================================================
#
# Sourced by cts.tcl, once the tree and its repairs are in place, where a
# grade sets spare_mix. The clusters follow the logic: the core is cut into
# spare_tiles by spare_tiles tiles, a tile with fewer logic cells than
# spare_min_cells gets none, and every other tile gets clusters in
# proportion to its logic cells, at least one, spare_clusters in all, set
# round the mean place of its logic. Each cluster holds spare_mix, with
# every input tied low through tie cells of at most spare_tie_fanout
# inputs. Spares and ties are marked dont_touch, so that no later repair
# takes them, and the detailed placer legalizes them with every other cell
# held.

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# logic cells by tile
set core   [$block getCoreArea]
set tile_w [expr {([$core xMax] - [$core xMin]) / $spare_tiles}]
set tile_h [expr {([$core yMax] - [$core yMin]) / $spare_tiles}]
set tiles  {}
set logic  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} {
    continue
  }
  lassign [spare_centre $inst] x y
  set tile [list [expr {($x - [$core xMin]) / $tile_w}] [expr {($y - [$core yMin]) / $tile_h}]]
  dict update tiles $tile entry {
    if {![info exists entry]} {
      set entry {0 0 0}
    }
    lassign $entry count sum_x sum_y
    set entry [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  incr logic
}

# every other cell holds its place while the spares are legalized
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

proc spare_cell {name master x y} {
  upvar #0 block block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spares: cannot create $name of $master"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set spares    {}
set ties      {}
set clusters  0
set by_kind   {}
foreach tile [lsort [dict keys $tiles]] {
  lassign [dict get $tiles $tile] count sum_x sum_y
  if {$count < $spare_min_cells} {
    continue
  }
  set share  [expr {max(1, round(double($spare_clusters) * $count / $logic))}]
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  lassign $tile column row
  for {set cluster 0} {$cluster < $share} {incr cluster} {
    # the clusters of one tile stand apart on a circle round its logic
    set angle  [expr {6.2832 * $cluster / $share}]
    set radius [expr {$share > 1 ? min($tile_w, $tile_h) / 4 : 0}]
    set x [expr {round($mean_x + $radius * cos($angle))}]
    set y [expr {round($mean_y + $radius * sin($angle))}]
    set prefix "spare_${column}_${row}_$cluster"
    set inputs {}
    foreach {kind master number} $spare_mix {
      for {set n 0} {$n < $number} {incr n} {
        set inst [spare_cell ${prefix}_${kind}_$n $master $x $y]
        lappend spares $inst
        dict incr by_kind $kind
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
    for {set i 0} {$i < [llength $inputs]} {incr i $spare_tie_fanout} {
      set tie [spare_cell ${prefix}_tie_$i $spare_tie_master $x $y]
      set net [odb::dbNet_create $block ${prefix}_low_$i]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $i [expr {$i + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend ties $tie
    }
    incr clusters
  }
}

foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
}
global_connect
detailed_placement -max_displacement $spare_displacement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set file [open $reports/spares.txt w]
puts $file [format "%-24s %8d" "spare clusters" $clusters]
foreach {kind master number} $spare_mix {
  puts $file [format "  %-8s %-18s %6d" $kind $master [dict get $by_kind $kind]]
}
puts $file [format "  %-8s %-18s %6d" tie $spare_tie_master [llength $ties]]
puts $file [format "%-24s %8d" "spare cells" [llength $spares]]
close $file
puts [read [open $reports/spares.txt]]
