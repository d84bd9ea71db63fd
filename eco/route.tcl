# ============================================================================
# route.tcl    routes of the changed nets and repair with buffers
# ============================================================================

set ::clock_tree_built 1
set design_in $::env(DESIGN_IN)
source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_DIR)/settings.tcl
flow_wire_rules $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]
read_repair_modes

set block   [ord::get_db_block]
set out     $::env(ECO_BUILD)
set reports $out/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Held cells
# ----------------------------------------------------------------------------

# Every cell that the edit did not add keeps its master and place: repair
# may only add buffers, and size the new cells. The spares were marked by
# the edit.
set file [open $out/patch_cells.txt]
foreach name [split [string trim [read $file]] \n] {
  set patch($name) 1
}
close $file

# Each cell's own mark is kept, so that the 1.0 marks (the forwarded clock
# chains) and the spares' stand again after repair.
set held 0
foreach inst [$block getInsts] {
  set marked($inst) [$inst isDoNotTouch]
  if {![info exists patch([$inst getName])] && ![[$inst getMaster] isFiller]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "route: $held cells held, [array size patch] patch cells free"

proc lock_held {} {
  global block status
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      set status($inst) [$inst getPlacementStatus]
      if {$status($inst) eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
}

proc release_held {} {
  global status
  foreach inst [array names status] {
    $inst setPlacementStatus $status($inst)
  }
  array unset status
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# The wires of a net whose pins changed no longer reach them, so they are
# taken off and the net is routed anew.
proc rip_up {names} {
  global block
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

set file [open $out/edited_nets.txt]
set edited [split [string trim [read $file]] \n]
close $file
puts "route: [rip_up $edited] edited nets taken up"

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

set congestion $reports/eco_route_congestion.rpt
route_checked $congestion "eco route, first routes" -congestion_report_file $congestion -verbose

estimate_parasitics -global_routing
set stage eco_route_global
source $::env(FLOW_DIR)/report_timing.tcl

detailed_route -output_drc $reports/eco_route_drc.rpt \
  -droute_time_limit $route_time_limit -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The held cells keep their masters, so repair adds buffers only, and only
# on the nets that the edit made or changed: the 1.0 nets are held too, so
# that no 1.0 path is padded for hold that sign-off passed as it stood.
# Nets that repair splits or extends are routed anew within the round.
foreach name $edited {
  set changed($name) 1
}
set held_nets 0
foreach net [$block getNets] {
  if {![info exists changed([$net getName])] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    set original([$net getName]) 1
  }
}
foreach inst [$block getInsts] {
  if {[info exists patch([$inst getName])]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        unset -nocomplain original([$net getName])
      }
    }
  }
}
foreach name [array names original] {
  [$block findNet $name] setDoNotTouch 1
  incr held_nets
}
puts "route: $held_nets nets held"

lock_held
flow_repair_extracted $eco_repair_rounds $hold_margin $limit_margin \
  $platform/rcx_patterns.rules $route_time_limit
release_held

# Cells and nets take their own marks again; repair's buffers have none.
foreach name [array names original] {
  [$block findNet $name] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[info exists marked($inst)]} {
    $inst setDoNotTouch $marked($inst)
  } else {
    $inst setDoNotTouch 0
  }
}

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement
global_connect
check_antennas -report_file $reports/eco_route_antennas.txt

write_db  $out/route.odb
write_def $out/route.def
