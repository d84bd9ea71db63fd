# ============================================================================
# image.tcl    picture of the ECO die with its new cells and spares
# ============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db] getDbuPerMicron]
set die   [$block getDieArea]
set area  [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# Cells are a few microns wide, far below a pixel of the whole die. Each
# spare cluster is marked by a square of 40 um round its flop, and the
# patch by one box round all its cells. The markers are written in the
# router's report format, which the viewer reads.
set file [open $::env(IMAGE_PATCH)]
set patch [split [string trim [read $file]] \n]
close $file

proc write_marker {file kind name x0 y0 x1 y1} {
  puts $file "violation type: $kind"
  puts $file "\tsrcs: inst:$name"
  puts $file [format "\tbbox = ( %.3f, %.3f ) - ( %.3f, %.3f ) on Layer Metal1" $x0 $y0 $x1 $y1]
}

set file [open $::env(IMAGE_MARKERS) w]
set patch_box {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box  [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$name in $patch} {
    if {$patch_box eq ""} {
      set patch_box [list $x0 $y0 $x1 $y1]
    }
    lassign $patch_box px0 py0 px1 py1
    set patch_box [list [expr {min($px0, $x0)}] [expr {min($py0, $y0)}] \
      [expr {max($px1, $x1)}] [expr {max($py1, $y1)}]]
  } elseif {[regexp {^spare_[0-9]+_[0-9]+_[0-9]+_flop_0$} $name]} {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    write_marker $file "spare cluster" $name [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]
  }
}
lassign $patch_box px0 py0 px1 py1
write_marker $file "ECO patch" patch [expr {$px0 - 10}] [expr {$py0 - 10}] [expr {$px1 + 10}] [expr {$py1 + 10}]
close $file

set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] eco $::env(IMAGE_MARKERS)]
gui::select_marker_category $category

set arguments {}
foreach option {
  {{Nets/Power} false} {{Nets/Ground} false} {{Nets/Signal} false} {{Nets/Clock} false}
  {{Tracks/Pref} false} {{Tracks/Non Pref} false}
} {
  lappend arguments -display_option $option
}
save_image -width 800 -area $area {*}$arguments $::env(IMAGE_PNG)
