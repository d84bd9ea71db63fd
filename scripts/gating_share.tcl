#!/usr/bin/env tclsh
# ============================================================================
# gating_share.tcl    share of flops clocked through a clock gate
# ============================================================================
#
# tclsh scripts/gating_share.tcl [-physical PATTERNS] NETLIST LIBERTY...
#
# PATTERNS match cells that have no Liberty view (bond pads, pad fillers),
# whose instances are read and then left out.
#
# Exit status 0 is a pass, 1 a share below the target and 2 an input that
# could not be read.

set target_pct 90

proc give_up {message} {
  puts "GATING SHARE FAIL: cannot check, $message"
  exit 2
}

set physical_patterns {}
if {[lindex $argv 0] eq "-physical"} {
  set physical_patterns [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
if {[llength $argv] < 2} {
  give_up "usage is gating_share.tcl \[-physical PATTERNS\] NETLIST LIBERTY..."
}
set netlist_path  [lindex $argv 0]
set liberty_paths [lrange $argv 1 end]

# ============================================================================
# Liberty
# ============================================================================

# Every cell gets a kind (flop, latch, gate, memory or other). Pins keep their
# direction and function, and the gate pins their role.
proc read_liberty {path} {
  global cell_kind pin_direction pin_function pin_role flop_clock supply_pin clock_pins

  if {![file isfile $path] || ![file readable $path]} {
    give_up "no Liberty file $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text { } text

  set stack {}
  set cell  ""
  set cells 0
  foreach line [split $text \n] {
    set line   [string trim $line]
    set opens  [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]

    # group openings
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{} $line -> group name]} {
      lappend stack [list $group $name]
      incr opens -1
      switch -- $group {
        cell {
          set cell $name
          set cell_kind($cell) other
          set clock_pins($cell) {}
          incr cells
        }
        ff {
          if {$cell_kind($cell) eq "other"} {
            set cell_kind($cell) flop
          }
        }
        latch {
          if {$cell_kind($cell) eq "other"} {
            set cell_kind($cell) latch
          }
        }
        memory {
          set cell_kind($cell) memory
        }
        pg_pin {
          set supply_pin($cell,$name) 1
        }
      }
    } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> attribute value] && [llength $stack] > 0} {

      # simple attributes
      lassign [lindex $stack end] group name
      if {$group eq "cell" && $attribute eq "clock_gating_integrated_cell"} {
        set cell_kind($cell) gate
      } elseif {$group eq "ff" && $attribute eq "clocked_on" && ![info exists flop_clock($cell)]} {
        set flop_clock($cell) $value
      } elseif {$group in {pin bus} && $cell ne ""} {
        switch -- $attribute {
          direction             { set pin_direction($cell,$name) $value }
          function              { set pin_function($cell,$name) $value }
          clock                 { if {$value eq "true"} { lappend clock_pins($cell) $name } }
          clock_gate_clock_pin  { set pin_role($cell,clock)  $name }
          clock_gate_enable_pin { set pin_role($cell,enable) $name }
          clock_gate_test_pin   { set pin_role($cell,test)   $name }
          clock_gate_out_pin    { set pin_role($cell,out)    $name }
        }
      }
    }

    # anonymous braces and closings
    for {set i 0} {$i < $opens} {incr i} {
      lappend stack {anonymous ""}
    }
    for {set i 0} {$i < $closes} {incr i} {
      if {[llength $stack] == 0} {
        give_up "unbalanced braces in $path"
      }
      if {[lindex $stack end 0] eq "cell"} {
        set cell ""
      }
      set stack [lrange $stack 0 end-1]
    }
  }

  if {[llength $stack] != 0} {
    give_up "unbalanced braces in $path"
  }
  if {$cells == 0} {
    give_up "no cells in $path"
  }
}

foreach path $liberty_paths {
  read_liberty $path
}

# ============================================================================
# Netlist tokens
# ============================================================================

set token_pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[0-9]+|[][(){}:;,.=#]}
set single_characters "_()\[\]{}:;,.=#"

if {![file isfile $netlist_path] || ![file readable $netlist_path]} {
  give_up "no netlist $netlist_path"
}
set handle [open $netlist_path]
set tokens      {}
set token_lines {}
set line_number 0
set in_comment  0
while {[gets $handle line] >= 0} {
  incr line_number

  # comments and attributes
  if {$in_comment} {
    set end [string first "*/" $line]
    if {$end < 0} {
      continue
    }
    set line [string range $line [expr {$end + 2}] end]
    set in_comment 0
  }
  if {[string first "/" $line] >= 0 || [string first "(*" $line] >= 0} {
    regsub -all {/\*.*?\*/} $line { } line
    regsub -all {\(\*.*?\*\)} $line { } line
    set start [string first "/*" $line]
    if {$start >= 0} {
      set line [string range $line 0 [expr {$start - 1}]]
      set in_comment 1
    }
    regsub {//.*$} $line {} line
  }

  # Text that is no token is refused, so that an unread line never passes.
  foreach token [regexp -all -inline "$token_pattern|\\S" $line] {
    if {[string length $token] == 1 && ![string is alnum $token] && [string first $token $single_characters] < 0} {
      close $handle
      give_up "line $line_number of $netlist_path is not a netlist line: [string trim $line]"
    }
    lappend tokens $token
    lappend token_lines $line_number
  }
}
close $handle
if {$in_comment} {
  give_up "unterminated comment in $netlist_path"
}

# ============================================================================
# Netlist parser
# ============================================================================

set position 0
set token_count [llength $tokens]

proc peek {} {
  global tokens position
  return [lindex $tokens $position]
}

proc advance {} {
  global tokens position token_count
  if {$position >= $token_count} {
    give_up "the netlist ends inside a statement"
  }
  set token [lindex $tokens $position]
  incr position
  return $token
}

proc syntax_error {wanted} {
  global token_lines position token_count netlist_path
  if {$position >= $token_count} {
    give_up "$netlist_path ends inside a statement"
  }
  set line [lindex $token_lines [expr {min($position, [llength $token_lines] - 1)}]]
  give_up "line $line of $netlist_path: expected $wanted, found '[peek]'"
}

proc expect {wanted} {
  if {[peek] ne $wanted} {
    syntax_error "'$wanted'"
  }
  advance
}

proc read_name {} {
  set token [peek]
  if {[string index $token 0] eq "\\"} {
    advance
    return [string range $token 1 end]
  }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $token]} {
    advance
    return $token
  }
  syntax_error "a name"
}

proc read_number {} {
  set token [peek]
  if {![regexp {^[0-9]+$} $token]} {
    syntax_error "a number"
  }
  advance
  return $token
}

proc read_range {} {
  expect "\["
  set msb [read_number]
  expect ":"
  set lsb [read_number]
  expect "\]"
  return [list $msb $lsb]
}

proc range_bits {name msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Constant bits are written '0, '1 and 'x, which no net name can be.
proc constant_bits {token} {
  if {![regexp {^([0-9]+)'[sS]?([bBhHdDoO])(.+)$} $token -> width base digits]} {
    syntax_error "a sized constant"
  }
  set digits [string tolower [string map {_ ""} $digits]]
  set binary ""
  switch -- [string tolower $base] {
    b { set binary $digits }
    o { foreach digit [split $digits ""] { append binary [expr {$digit in {x z ?} ? [string repeat $digit 3] : [format %03b $digit]}] } }
    h { foreach digit [split $digits ""] { append binary [expr {$digit in {x z ?} ? [string repeat $digit 4] : [format %04b 0x$digit]}] } }
    d { set binary [format %b $digits] }
  }
  set binary [string range [string repeat 0 $width]$binary end-[expr {$width - 1}] end]
  set bits {}
  foreach digit [split $binary ""] {
    lappend bits [expr {$digit in {0 1} ? "'$digit" : "'x"}]
  }
  return $bits
}

# An expression becomes its list of bits, most significant first.
proc read_expression {} {
  global net_range
  set token [peek]
  if {$token eq "\{"} {
    advance
    set bits [read_expression]
    while {[peek] eq ","} {
      advance
      lappend bits {*}[read_expression]
    }
    expect "\}"
    return $bits
  }
  if {[regexp {^[0-9]+'} $token]} {
    advance
    return [constant_bits $token]
  }
  set name [read_name]
  if {[peek] eq "\["} {
    advance
    set msb [read_number]
    if {[peek] eq ":"} {
      advance
      set lsb [read_number]
      expect "\]"
      return [range_bits $name $msb $lsb]
    }
    expect "\]"
    return [list "$name\[$msb\]"]
  }
  if {[info exists net_range($name)]} {
    return [range_bits $name {*}$net_range($name)]
  }
  return [list $name]
}

proc set_driver {bit source} {
  global driver token_lines position
  if {[string index $bit 0] eq "'"} {
    return
  }
  if {[info exists driver($bit)]} {
    give_up "net $bit has two drivers (near line [lindex $token_lines [expr {$position - 1}]])"
  }
  set driver($bit) $source
}

# ----------------------------------------------------------------------------
# Module
# ----------------------------------------------------------------------------

set modules 0
set physical_instances 0
while {$position < $token_count} {
  expect module
  incr modules
  if {$modules > 1} {
    give_up "more than one module in $netlist_path, and only a flat netlist is read"
  }
  read_name
  if {[peek] eq "("} {
    advance
    if {[peek] ne ")"} {
      read_name
      while {[peek] eq ","} {
        advance
        read_name
      }
    }
    expect ")"
  }
  expect ";"

  while {[peek] ne "endmodule"} {
    set keyword [peek]
    switch -- $keyword {
      input - output - inout - wire - tri - supply0 - supply1 {
        advance
        set range {}
        if {[peek] eq "\["} {
          set range [read_range]
        }
        set names [list [read_name]]
        while {[peek] eq ","} {
          advance
          lappend names [read_name]
        }
        expect ";"
        foreach name $names {
          if {$range ne {}} {
            set net_range($name) $range
          }
          if {$keyword eq "input"} {
            foreach bit [expr {$range ne {} ? [range_bits $name {*}$range] : [list $name]}] {
              set_driver $bit [list port $name]
            }
          } elseif {$keyword in {supply0 supply1}} {
            set_driver $name [list constant [expr {$keyword eq "supply1" ? 1 : 0}]]
          }
        }
      }
      assign {
        advance
        while {1} {
          set left [read_expression]
          expect "="
          set right [read_expression]
          if {[llength $left] != [llength $right]} {
            syntax_error "an assignment of equal widths"
          }
          foreach target $left source $right {
            if {[string index $source 0] eq "'"} {
              set_driver $target [list constant [string index $source 1]]
            } else {
              set_driver $target [list alias $source]
            }
          }
          if {[peek] ne ","} {
            break
          }
          advance
        }
        expect ";"
      }
      default {

        # cell instance
        set cell [read_name]
        set physical 0
        if {![info exists cell_kind($cell)]} {
          foreach pattern $physical_patterns {
            if {[string match $pattern $cell]} {
              set physical 1
            }
          }
          if {!$physical} {
            give_up "line [lindex $token_lines [expr {$position - 1}]] of $netlist_path: cell $cell is in no Liberty file"
          }
          incr physical_instances
        }
        set instance [read_name]
        if {!$physical} {
          set instance_cell($instance) $cell
        }
        expect "("
        while {[peek] eq "."} {
          advance
          set pin [read_name]
          expect "("
          set bits {}
          if {[peek] ne ")"} {
            set bits [read_expression]
          }
          expect ")"

          # supply pins carry no logic
          if {!$physical && ![info exists supply_pin($cell,$pin)]} {
            if {![info exists pin_direction($cell,$pin)]} {
              give_up "line [lindex $token_lines [expr {$position - 1}]] of $netlist_path: $cell has no pin $pin"
            }
            set instance_pin($instance,$pin) $bits
            if {$pin_direction($cell,$pin) eq "output"} {
              foreach bit $bits {
                set_driver $bit [list cell $instance $pin]
              }
            }
          }
          if {[peek] eq ","} {
            advance
          }
        }
        expect ")"
        expect ";"
      }
    }
  }
  expect endmodule
}
if {$modules == 0} {
  give_up "no module in $netlist_path"
}

# ============================================================================
# Clock tracing
# ============================================================================

# The input that a buffer or inverter output follows, or nothing for any
# other function. Input pads count as buffers.
proc follows {cell pin} {
  global pin_function pin_direction
  if {![info exists pin_function($cell,$pin)]} {
    return {}
  }
  set function [string map {" " "" "(" "" ")" ""} $pin_function($cell,$pin)]
  if {[regexp {^(!?)(\w+)$} $function -> invert input]
      && [info exists pin_direction($cell,$input)]
      && $pin_direction($cell,$input) in {input inout}} {
    return [list $input [expr {$invert eq "!"}]]
  }
  return {}
}

proc constant_value {bit} {
  global driver instance_cell instance_pin pin_function
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[string index $bit 0] eq "'"} {
      return [string index $bit 1]
    }
    if {![info exists driver($bit)]} {
      return ""
    }
    set source $driver($bit)
    switch -- [lindex $source 0] {
      constant {
        return [lindex $source 1]
      }
      alias {
        set bit [lindex $source 1]
        continue
      }
      port {
        return ""
      }
    }
    lassign $source kind instance pin
    set cell $instance_cell($instance)
    if {[info exists pin_function($cell,$pin)] && $pin_function($cell,$pin) in {0 1}} {
      return $pin_function($cell,$pin)
    }
    set through [follows $cell $pin]
    if {$through eq {} || ![info exists instance_pin($instance,[lindex $through 0])]} {
      return ""
    }
    set value [constant_value [lindex $instance_pin($instance,[lindex $through 0]) 0]]
    if {$value in {0 1} && [lindex $through 1]} {
      set value [expr {1 - $value}]
    }
    return $value
  }
  return ""
}

# A gate that is held open by a constant enable or test input never stops
# its clock, so tracing goes on through it as through a buffer.
proc always_open {instance} {
  global instance_cell instance_pin pin_role
  set cell $instance_cell($instance)
  foreach role {enable test} {
    if {[info exists pin_role($cell,$role)] && [info exists instance_pin($instance,$pin_role($cell,$role))]} {
      set bits $instance_pin($instance,$pin_role($cell,$role))
      if {[llength $bits] == 1 && [constant_value [lindex $bits 0]] eq "1"} {
        return 1
      }
    }
  }
  return 0
}

# The result is {gated SOURCE OPEN_GATES} or {ungated SOURCE OPEN_GATES}.
proc trace_clock {bit} {
  global driver instance_cell instance_pin cell_kind pin_role trace_memo
  set start   $bit
  set visited {}
  set open    {}
  set result  {}
  for {set depth 0} {$depth < 256} {incr depth} {
    if {[info exists trace_memo($bit)]} {
      lassign $trace_memo($bit) status source later_open
      set result [list $status $source [concat $open $later_open]]
      break
    }
    lappend visited [list $bit $open]
    if {[string index $bit 0] eq "'"} {
      set result [list ungated "constant clock" $open]
      break
    }
    if {![info exists driver($bit)]} {
      set result [list ungated "undriven net $bit" $open]
      break
    }
    set source $driver($bit)
    switch -- [lindex $source 0] {
      constant {
        set result [list ungated "constant clock" $open]
        break
      }
      alias {
        set bit [lindex $source 1]
        continue
      }
      port {
        set result [list ungated "port [lindex $source 1]" $open]
        break
      }
    }
    lassign $source kind instance pin
    set cell $instance_cell($instance)
    if {$cell_kind($cell) eq "gate"} {
      if {![always_open $instance]} {
        set result [list gated "gate $instance" $open]
        break
      }
      lappend open $instance
      set clock_pin $pin_role($cell,clock)
      if {![info exists instance_pin($instance,$clock_pin)]} {
        set result [list ungated "unconnected clock of $instance" $open]
        break
      }
      set bit [lindex $instance_pin($instance,$clock_pin) 0]
      continue
    }
    set through [follows $cell $pin]
    if {$through eq {}} {
      set result [list ungated "$cell $instance" $open]
      break
    }
    if {![info exists instance_pin($instance,[lindex $through 0])]} {
      set result [list ungated "unconnected input of $instance" $open]
      break
    }
    set bit [lindex $instance_pin($instance,[lindex $through 0]) 0]
  }
  if {$result eq {}} {
    set result [list ungated "loop from $start" $open]
  }

  # Each net on the way keeps the part of the result that lies behind it.
  lassign $result status source all_open
  foreach step $visited {
    lassign $step net before
    set trace_memo($net) [list $status $source [lrange $all_open [llength $before] end]]
  }
  return $result
}

# ============================================================================
# Counts
# ============================================================================

# Clock gates, latches and SRAM macros are counted apart and are not part of
# the share. Every flop is, always-on ones included.
set flops        0
set gated        0
set behind_open  0
set latches      0
set gates        0
set open_gates   0
set memories     0
set memories_gated 0
array set ungated_sources {}

foreach instance [array names instance_cell] {
  set cell $instance_cell($instance)
  switch -- $cell_kind($cell) {
    flop {
      incr flops
      if {![info exists flop_clock($cell)] || ![regexp {^\(?\s*!?\s*(\w+)\s*\)?$} $flop_clock($cell) -> clock_pin]} {
        give_up "the clock of $cell is not understood"
      }
      if {![info exists instance_pin($instance,$clock_pin)] || [llength $instance_pin($instance,$clock_pin)] != 1} {
        set result [list ungated "unconnected clock pin" {}]
      } else {
        set result [trace_clock [lindex $instance_pin($instance,$clock_pin) 0]]
      }
      lassign $result status source open
      if {$status eq "gated"} {
        incr gated
        continue
      }
      if {[llength $open] > 0} {
        incr behind_open
        append source ", through always-open [join $open {, }]"
      }
      incr ungated_sources($source)
    }
    latch {
      incr latches
    }
    gate {
      incr gates
      incr open_gates [always_open $instance]
    }
    memory {
      incr memories
      set clock_pin [lindex $clock_pins($cell) 0]
      if {$clock_pin ne "" && [info exists instance_pin($instance,$clock_pin)]} {
        if {[lindex [trace_clock [lindex $instance_pin($instance,$clock_pin) 0]] 0] eq "gated"} {
          incr memories_gated
        }
      }
    }
  }
}

if {$flops == 0} {
  give_up "no flops in $netlist_path"
}

# ============================================================================
# Report
# ============================================================================

set ungated [expr {$flops - $gated}]

puts "gating share of $netlist_path"
puts ""
puts [format "%-40s %8d" "flops" $flops]
puts [format "%-40s %8d" "  behind a working clock gate" $gated]
puts [format "%-40s %8d" "  behind always-open gates only" $behind_open]
puts [format "%-40s %8d" "  with no clock gate" [expr {$ungated - $behind_open}]]
puts [format "%-40s %8d" "clock gates (not counted)" $gates]
puts [format "%-40s %8d" "  always open" $open_gates]
puts [format "%-40s %8d" "latches (not counted)" $latches]
puts [format "%-40s %8d" "SRAM macros (not counted)" $memories]
puts [format "%-40s %8d" "  clock behind a working gate" $memories_gated]
puts [format "%-40s %8d" "physical-only cells (not read)" $physical_instances]

if {$ungated > 0} {
  puts ""
  puts "ungated flops by clock source"
  set rows {}
  foreach source [array names ungated_sources] {
    lappend rows [list $ungated_sources($source) $source]
  }
  foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 9] {
    puts [format "%8d  %s" {*}$row]
  }
}

# A miss is rounded down, so that it never reads as the target.
set passed [expr {100 * $gated >= $target_pct * $flops}]
set share  [expr {round(1000.0 * $gated / $flops) / 10.0}]
if {!$passed && $share >= $target_pct} {
  set share [expr {floor(1000.0 * $gated / $flops) / 10.0}]
}
puts ""
puts [format "gating_share_pct %.1f" $share]
if {$passed} {
  puts [format "GATING SHARE PASS: %.1f%% of %d flops are gated, the target is at least %d%%" $share $flops $target_pct]
  exit 0
}
puts [format "GATING SHARE FAIL: %.1f%% of %d flops are gated, the target is at least %d%%" $share $flops $target_pct]
exit 1
