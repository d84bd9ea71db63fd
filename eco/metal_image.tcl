# ============================================================================
# metal_image.tcl    picture of the 1.2 die with the used spares marked
# ============================================================================

source $::env(ECO_DIR)/metal_views.tcl
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db] getDbuPerMicron]
set die   [$block getDieArea]
set area  [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# Cells are a few microns wide, far below a pixel of the whole die. Each
# used spare is marked by a square of 24 um round it, and each spare cluster
# left for another change by a square of 40 um round its flop. The markers
# are written in the router's report format, which the viewer reads.
set file [open $::env(IMAGE_USED)]
set used [split [string trim [read $file]] \n]
close $file
foreach name $used {
  set is_used($name) 1
}

proc write_marker {file kind name x y half} {
  puts $file "violation type: $kind"
  puts $file "\tsrcs: inst:$name"
  puts $file [format "\tbbox = ( %.3f, %.3f ) - ( %.3f, %.3f ) on Layer Metal1" \
    [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}

set file [open $::env(IMAGE_MARKERS) w]
set clusters_used {}
foreach name $used {
  regexp {^(spare_[0-9]+_[0-9]+_[0-9]+)_} $name -> cluster
  dict set clusters_used $cluster 1
}
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box  [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[info exists is_used($name)]} {
    write_marker $file "used spare" $name $x $y 12
    incr marked
  } elseif {[regexp {^(spare_[0-9]+_[0-9]+_[0-9]+)_flop_0$} $name -> cluster]
            && ![dict exists $clusters_used $cluster]} {
    write_marker $file "spare cluster" $name $x $y 20
  }
}
close $file
if {$marked != [llength $used]} {
  error "metal image: $marked of [llength $used] used spares found in the DEF"
}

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
