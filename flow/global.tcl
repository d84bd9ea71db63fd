# ============================================================================
# global.tcl    global placement and scan stitching
# ============================================================================

set design_in $::env(DESIGN_IN)
source $::env(FLOW_DIR)/load.tcl

file mkdir $::env(STAGE_DIR)/reports

# ----------------------------------------------------------------------------
# Strap columns
# ----------------------------------------------------------------------------

# A grade may hold the cell density down under the upright supply straps
# in a window of the core, since their via stacks to the rails take the
# tracks of the layers below along the strap, so that pins there stay few.
if {[info exists strap_density]} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db] getDbuPerMicron]
  lassign [lmap value $strap_window {expr {round($value * $dbu)}}] wx0 wy0 wx1 wy1
  set margin [expr {round($strap_margin * $dbu)}]
  set columns 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer
            || [$box getDX] >= [$box getDY]} {
          continue
        }
        set x0 [expr {max([$box xMin] - $margin, $wx0)}]
        set x1 [expr {min([$box xMax] + $margin, $wx1)}]
        if {$x1 <= $x0} {
          continue
        }
        set blockage [odb::dbBlockage_create $block $x0 $wy0 $x1 $wy1]
        $blockage setMaxDensity $strap_density
        incr columns
      }
    }
  }
  puts "global: $columns strap columns held to $strap_density % cell density"
}

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

set placer_options [concat -density $place_density -timing_driven \
  -routability_driven $::env(PLACER_OPTIONS)]

global_placement {*}$placer_options

# ----------------------------------------------------------------------------
# Scan chains and second placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_stitch.tcl

global_placement -incremental {*}$placer_options

# Cells added since the grid was built join the supply nets.
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/global.odb
write_def $::env(STAGE_DIR)/global.def
