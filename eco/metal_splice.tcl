# ============================================================================
# metal_splice.tcl    routed nets spliced into the edit, and the marks set
# ============================================================================
#
# The edit's DEF keeps every held net's wiring as the 1.1 die has it; the
# changed nets take theirs from the route's DEF. The spliced DEF is read
# into a database, whose 1.1 dont_touch marks are set again.

source $::env(FLOW_DIR)/settings.tcl
source $::env(ECO_DIR)/metal_settings.tcl
set_thread_count $threads

set out     $::env(ECO_BUILD)
set reports $out/reports

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# The NETS section as a list of blocks, one a net, each from its '- name'
# line to the line that ends with ';'.
proc net_blocks {lines} {
  set blocks {}
  set inside 0
  set block {}
  foreach line $lines {
    if {[string match "NETS *" $line]} {
      set inside 1
      continue
    }
    if {$line eq "END NETS"} {
      break
    }
    if {!$inside} {
      continue
    }
    lappend block $line
    if {[string match "*;" [string trimright $line]]} {
      if {![regexp {^\s*-\s+(\S+)} [lindex $block 0] -> name]} {
        error "metal splice: cannot read the net block at '[lindex $block 0]'"
      }
      dict set blocks $name $block
      set block {}
    }
  }
  if {!$inside || [llength $block] > 0} {
    error "metal splice: the NETS section is missing or ends inside a net"
  }
  return $blocks
}

set edit   [read_lines $out/edit.def]
set routed [net_blocks [read_lines $out/route_scratch.def]]

set names {}
foreach line [read_lines $out/changed_nets.txt] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
lappend names {*}$freed_nets
foreach name $names {
  if {![dict exists $routed $name]} {
    error "metal splice: the route's DEF has no net $name"
  }
  set take($name) 1
}

# The edit's DEF, with each routed net's block replaced
set spliced {}
set inside 0
set skipping 0
set replaced 0
foreach line $edit {
  if {[string match "NETS *" $line]} {
    set inside 1
  } elseif {$line eq "END NETS"} {
    set inside 0
  }
  if {$inside && [regexp {^\s*-\s+(\S+)} $line -> name]} {
    if {[info exists take($name)]} {
      lappend spliced {*}[dict get $routed $name]
      incr replaced
      set skipping [expr {![string match "*;" [string trimright $line]]}]
      continue
    }
  }
  if {$skipping} {
    if {[string match "*;" [string trimright $line]]} {
      set skipping 0
    }
    continue
  }
  lappend spliced $line
}
if {$replaced != [llength $names]} {
  error "metal splice: $replaced of [llength $names] routed nets found in the edit's DEF"
}
set file [open $out/spliced.def w]
puts -nonewline $file [join $spliced \n]
close $file
puts "metal splice: $replaced nets take the route's wiring"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

source $::env(ECO_DIR)/metal_views.tcl
read_def $out/spliced.def
set block [ord::get_db_block]

# The 1.1 marks: the forwarded clock cells, the spares, their tie cells and
# tie nets, the used spares and the tie nets that they left among them.
set count 0
foreach line [read_lines $out/marks.txt] {
  if {[regexp {^(inst|net) (.+)$} $line -> kind name]} {
    if {$kind eq "inst"} {
      set object [$block findInst $name]
    } else {
      set object [$block findNet $name]
    }
    if {$object eq "NULL"} {
      error "metal splice: marked $kind $name is not in the spliced DEF"
    }
    $object setDoNotTouch 1
    incr count
  }
}
puts "metal splice: $count dont_touch marks set again"

check_placement
write_db  $out/route.odb
write_def $out/route.def
