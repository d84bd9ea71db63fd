# ============================================================================
# metal_route.tcl    routes of the changed nets, every other net held
# ============================================================================
#
# A scratch session read from the edit's DEF. Every unchanged net that has
# wires is made a special net with its shapes as special wires, so that the
# router must route round it, and only the changed nets are routed, with
# any net listed in freed_nets (metal_settings.tcl). The scratch database is
# never written back: metal_splice.tcl takes the routed nets' wiring from
# its DEF into the edit's DEF.

source $::env(FLOW_DIR)/settings.tcl
source $::env(ECO_DIR)/metal_settings.tcl
set_thread_count $threads

set out     $::env(ECO_BUILD)
set reports $out/reports
file mkdir $reports

source $::env(ECO_DIR)/metal_views.tcl
read_def $out/edit.def

set block [ord::get_db_block]

proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set names {}
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $file
  return $names
}

foreach name [read_names $out/changed_nets.txt] {
  set routed($name) changed
}
foreach name $freed_nets {
  set routed($name) freed
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

set held    0
set unwired {}
set shape [odb::dbShape]
set itr   [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists routed([$net getName])]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unwired [$net getName]
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  set held_net([$net getName]) 1
  incr held
}
puts "metal route: $held nets held, [array size routed] routed"
if {[llength $unwired] > 0} {
  error "metal route: [llength $unwired] unchanged nets have pins but no wires: [lrange $unwired 0 9]"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
metal_global_route $reports/metal_route_congestion.rpt "metal route" -verbose

set drc $reports/metal_route_drc.rpt
detailed_route -output_drc $drc -droute_time_limit $route_time_limit -verbose 1

set file [open $drc]
set markers [regexp -all {violation type} [read $file]]
close $file
if {$markers > 0} {
  error "metal route: $markers router markers left ($drc)"
}
puts "metal route: no router marker left"

# The held nets' special wires are taken off again, since DEF cannot write
# the router's patches as special wires; the splice takes their wiring from
# the edit's DEF.
foreach net [$block getNets] {
  if {[info exists held_net([$net getName])]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}
write_def $out/route_scratch.def
