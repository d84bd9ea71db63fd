# ============================================================================
# check_views.tcl    hand-off views present and filled
# ============================================================================
#
# Usage: tclsh check_views.tcl -dir VIEWS -top TOP -corners LIST -modes LIST
#          [-def FINAL.def] [-port_nets keep]

array set option {-dir "" -top "" -corners "" -modes "" -def "" -port_nets ""}
foreach {name given} $argv {
  if {![info exists option($name)]} {
    puts "VIEWS FAIL: unknown option $name"
    exit 2
  }
  set option($name) $given
}
foreach name {-dir -top -corners -modes} {
  if {$option($name) eq ""} {
    puts "VIEWS FAIL: $name is not given"
    exit 2
  }
}
if {$option(-port_nets) ni {"" keep}} {
  puts "VIEWS FAIL: -port_nets takes keep, not '$option(-port_nets)'"
  exit 2
}
set dir $option(-dir)
set top $option(-top)

set misses {}
set rows {}

# Reads a text view, or notes why it cannot be read.
proc text_of {file} {
  global misses
  if {![file exists $file]} {
    lappend misses "[file tail $file]: missing"
    return ""
  }
  if {[file size $file] == 0} {
    lappend misses "[file tail $file]: empty"
    return ""
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc count {pattern text} {
  regexp -all -line -- $pattern $text
}

proc row {view file content} {
  global rows
  set size [expr {[file exists $file] ? [file size $file] : 0}]
  lappend rows [format "%-10s %-28s %12d  %s" $view [file tail $file] $size $content]
}

proc need {condition file what} {
  global misses
  if {!$condition} {
    lappend misses "[file tail $file]: $what"
  }
}

# ----------------------------------------------------------------------------
# Layout and abstract
# ----------------------------------------------------------------------------

# A GDS stream starts with its HEADER record (length 6, type 0x0002).
set gds $dir/$top.gds
if {![file exists $gds]} {
  lappend misses "$top.gds: missing"
} elseif {[file size $gds] == 0} {
  lappend misses "$top.gds: empty"
} else {
  set channel [open $gds rb]
  binary scan [read $channel 4] H8 header
  close $channel
  need [expr {$header eq "00060002"}] $gds "no GDS header"
}
row GDS $gds "layout stream"

# Ports of the layout, and those of them that carry signals
set ports ""
set signal_ports ""
if {$option(-def) ne ""} {
  set channel [open $option(-def)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^PINS\s+([0-9]+)} $line -> ports]} {
      set signal_ports $ports
    } elseif {$ports ne "" && [regexp {^END PINS} $line]} {
      break
    } elseif {$ports ne ""} {
      incr signal_ports [expr {-[regexp {\+\s*USE\s+(POWER|GROUND)} $line]}]
    }
  }
  close $channel
}

set lef $dir/$top.lef
set text [text_of $lef]
set pins [count {^\s*PIN\s} $text]
regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height
if {$text ne ""} {
  need [regexp -line "^MACRO $top\$" $text] $lef "no MACRO $top"
  need [expr {$pins > 0}] $lef "no pins"
  need [info exists width] $lef "no SIZE"
  if {$option(-def) ne ""} {
    need [expr {$ports ne "" && $pins == $ports}] $lef "$pins pins for [expr {$ports eq "" ? "no" : $ports}] ports of the layout"
  }
}
row LEF $lef "$pins pins[expr {[info exists width] ? ", $width by $height um" : ""}]"

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

foreach corner $option(-corners) {
  set lib $dir/${top}_$corner.lib
  set text [text_of $lib]
  set pins [count {^\s*pin\s*\(} $text]
  set arcs [count {^\s*timing\s*\(} $text]
  if {$text ne ""} {
    need [regexp "cell\\s*\\(\\s*\"?$top\"?\\s*\\)" $text] $lib "no cell $top"
    need [expr {$pins > 0}] $lib "no pins"
    need [expr {$arcs > 0}] $lib "no timing arcs"
  }
  row Liberty $lib "$corner corner, $pins pins, $arcs timing groups"
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------

set netlist $dir/$top.v
set text [text_of $netlist]
set instances [expr {[count {^\s*[A-Za-z_]\w*\s+(\\\S+\s|\w+\s?)\s*\(} $text] - [count {^module\s} $text]}]
if {$text ne ""} {
  need [regexp -line "^module $top\\s*\\(" $text] $netlist "no module $top"
}
row netlist $netlist "module $top, $instances instances"

set spef $dir/$top.spef
set text [text_of $spef]
set nets [count {^\*D_NET\s} $text]
if {$text ne ""} {
  need [regexp -line "^\\*DESIGN \"$top\"" $text] $spef "no design $top"
  need [expr {$nets > 0}] $spef "no nets"
}

# With -port_nets keep, every port of the SPEF header must be joined to its
# net, and the header must list every signal port of the layout.
if {$option(-port_nets) eq "keep"} {
  set spef_ports {}
  set position [string first "\n*PORTS\n" $text]
  if {$position >= 0} {
    incr position 8
    while {[set end [string first \n $text $position]] > $position} {
      if {![regexp {^(\S+)\s+[IOB](\s|$)} [string range $text $position $end-1] -> port]} {
        break
      }
      lappend spef_ports $port
      set position [expr {$end + 1}]
    }
  }
  set joined [lsort -unique [lmap {match port} [regexp -all -inline -line {^\*P\s+(\S+)} $text] {set port}]]
  set missing [lmap port $spef_ports {expr {$port in $joined ? [continue] : $port}}]
  set port_nets [expr {[llength $spef_ports] - [llength $missing]}]
  need [expr {[llength $spef_ports] > 0 && $missing eq ""}] $spef \
    "$port_nets of [llength $spef_ports] ports have a net"
  if {$signal_ports ne ""} {
    need [expr {[llength $spef_ports] == $signal_ports}] $spef \
      "[llength $spef_ports] ports for $signal_ports signal ports of the layout"
  }
  row SPEF $spef "$nets nets, $port_nets of them from ports to pads"
} else {
  row SPEF $spef "$nets nets"
}

foreach mode $option(-modes) {
  set sdc $dir/$mode.sdc
  set text [text_of $sdc]
  set commands [count {^\s*(create_clock|create_generated_clock|set_input_delay|set_output_delay|set_case_analysis|source)\s} $text]
  if {$text ne ""} {
    need [expr {$commands > 0}] $sdc "no clocks, delays, case analysis or sourced file"
  }
  row SDC $sdc "mode $mode"

  # Files that a mode sources from its own folder travel with it.
  foreach {match name} [regexp -all -inline -line {^\s*source\s.*?([A-Za-z0-9_]+\.sdc)} $text] {
    if {[file rootname $name] ni $option(-modes) && ![info exists sourced($name)]} {
      set sourced($name) 1
      text_of $dir/$name
      row SDC $dir/$name "sourced by $mode"
    }
  }
}

puts [format "%-10s %-28s %12s  %s" view file bytes content]
foreach row $rows {
  puts $row
}
if {[llength $misses] > 0} {
  foreach miss $misses {
    puts "  $miss"
  }
  puts "VIEWS FAIL: [llength $misses] misses in $dir"
  exit 1
}
puts "VIEWS PASS: [llength $rows] views in $dir"
