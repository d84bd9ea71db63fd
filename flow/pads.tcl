# ============================================================================
# pads.tcl    pad ring from the slot lists of the settings
# ============================================================================

set block [ord::get_db_block]

# Supply pads are taken in name order for each master.
foreach net [array names supply_masters] {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $supply_masters($net)} {
      lappend found [$inst getName]
    }
  }
  set supply_pads($net) [lsort -dictionary $found]
}

# ----------------------------------------------------------------------------
# Rows and pads
# ----------------------------------------------------------------------------

make_io_sites \
  -horizontal_site sg13g2_ioSite \
  -vertical_site   sg13g2_ioSite \
  -corner_site     sg13g2_cornerSite \
  -offset          $pad_offset

set pad_cells {}
foreach row {IO_WEST IO_EAST IO_SOUTH IO_NORTH} {
  set slot 0
  foreach name $pads($row) {
    set location [expr {$pad_first + $slot * $pad_pitch}]
    incr slot
    if {$name eq "."} {
      continue
    }
    if {[info exists supply_pads($name)]} {
      set supply_pads($name) [lassign $supply_pads($name) inst_name]
      if {$inst_name eq ""} {
        error "more $name slots than $supply_masters($name) pads"
      }
    } else {
      set inst_name [[pad_of_port $block $name] getName]
    }
    place_pad -row $row -location $location $inst_name
    lappend pad_cells $inst_name
  }
}

foreach net [array names supply_pads] {
  if {[llength $supply_pads($net)] > 0} {
    error "$net pads without a slot: $supply_pads($net)"
  }
}

# ----------------------------------------------------------------------------
# Corners, fillers and bond pads
# ----------------------------------------------------------------------------

place_corners sg13g2_Corner

# The ring's supply pins join their nets before abutment does, so that the
# pad ring carries VDD, VSS, IOVDD and IOVSS by name.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

foreach row {IO_WEST IO_EAST IO_SOUTH IO_NORTH} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond $bond_pad -offset $bond_pad_offset {*}$pad_cells

# The bond pads give each signal port a shape on TopMetal2. Signals stop at
# TopMetal1, and the bond pad's pin covers the same square there, so each
# port shape is moved down to that layer.
set port_layer [[ord::get_db_tech] findLayer [lindex [split $signal_layers -] end]]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$port_layer getRoutingLevel]} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBox_destroy $box
      }
    }
    foreach rect $boxes {
      odb::dbBox_create $bpin $port_layer {*}$rect
    }
  }
}

remove_io_rows
