# ============================================================================
# scan_in_proof.tcl    scan-in paths held off by scan_en
# ============================================================================

proc cannot_check {reason} {
  puts "SCAN-IN PROOF FAIL: cannot check, $reason"
  exit 2
}

# layout names without the escapes of bus brackets
proc plain {name} {
  string map {\\ {}} $name
}

foreach name {FLOW_DIR DESIGN_IN SDC_FILES CHAIN_LIST CHAIN_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_check "$name is not set"
  }
}
foreach name {DESIGN_IN CHAIN_LIST CHAIN_REPORT} {
  if {![file readable $::env($name)]} {
    cannot_check "no file $::env($name) ($name)"
  }
}

set design_in $::env(DESIGN_IN)
if {[catch {source $::env(FLOW_DIR)/load.tcl} message]} {
  cannot_check "$design_in does not load with $::env(SDC_FILES): $message"
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

if {[catch {source $::env(CHAIN_LIST)} message] || ![array exists scan_chain]} {
  cannot_check "no chain list in $::env(CHAIN_LIST)"
}
set chains [lsort -integer [array names scan_chain]]

set file [open $::env(CHAIN_REPORT)]
set lines [split [string trim [read $file]] \n]
close $file
if {![regexp {^chain\s+scan in} [lindex $lines 0]]} {
  cannot_check "$::env(CHAIN_REPORT) has no chain table"
}
foreach line [lrange $lines 1 end] {
  if {![regexp {^(\d+)\s+(\S+)\s+\S+\s+\d+\s} $line -> chain pad]} {
    cannot_check "unread line in $::env(CHAIN_REPORT): $line"
  }
  set scan_in($chain) $pad
}
if {[llength $chains] != $scan_chains || [lsort -integer [array names scan_in]] ne $chains} {
  cannot_check "the chain list and report do not give the same $scan_chains chains"
}

foreach chain $chains {
  set head($chain) [$block findInst [lindex $scan_chain($chain) 0]]
  if {$head($chain) eq "NULL"} {
    cannot_check "chain $chain starts at [lindex $scan_chain($chain) 0], which the layout lacks"
  }
  foreach pin {SCD SCE CLK} {
    if {[$head($chain) findITerm $pin] eq "NULL" || [[$head($chain) findITerm $pin] getNet] eq "NULL"} {
      cannot_check "chain $chain starts at [plain [$head($chain) getName]], which has no connected $pin"
    }
  }
}

# ----------------------------------------------------------------------------
# Sample pads
# ----------------------------------------------------------------------------

set sample_ports [get_ports -quiet sample_g*]
if {[llength $sample_ports] == 0} {
  cannot_check "no sample port"
}
foreach port $sample_ports {
  set name [get_name $port]
  if {[catch {pad_of_port $block $name} pad]} {
    cannot_check $pad
  }
  set p2c [$pad findITerm p2c]
  if {$p2c eq "NULL" || [$p2c getNet] eq "NULL"} {
    cannot_check "the pad of $name has no core net"
  }
  set port_of_pad([$pad getName]) $name
  set core_net($name) [$p2c getNet]
}

# ----------------------------------------------------------------------------
# (a) SCD pins behind the sample pads
# ----------------------------------------------------------------------------

# SCD pins on a net, and on the nets after buffers and delay cells, with
# the number of cells passed
proc scan_inputs {net cells} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm $cells
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_inputs [$output getNet] [expr {$cells + 1}]]
        }
      }
    }
  }
  return $found
}

set faults {}
set reached {}
foreach port [lsort [array names core_net]] {
  set scan_pins($port) {}
  foreach {iterm cells} [scan_inputs $core_net($port) 0] {
    set inst [$iterm getInst]
    lappend scan_pins($port) $inst
    set scan_in_cells($inst) $cells
    lappend reached $inst
  }
}
if {[llength $reached] != [llength [lsort -unique $reached]]} {
  lappend faults "(a) an SCD pin is reached from two sample pads"
}

foreach chain $chains {
  set pad $scan_in($chain)
  set chain_faults($chain) {}
  if {![info exists port_of_pad($pad)]} {
    lappend chain_faults($chain) "(a) chain $chain starts at $pad, no sample pad"
    set scan_port($chain) -
    continue
  }
  set scan_port($chain) $port_of_pad($pad)
  set pins $scan_pins($scan_port($chain))
  if {[llength $pins] == 0} {
    lappend chain_faults($chain) \
      "(a) $scan_port($chain) reaches no SCD pin, while chain $chain starts at [plain [$head($chain) getName]]"
  } elseif {$pins ne [list $head($chain)]} {
    set names [lmap inst $pins {plain [$inst getName]}]
    lappend chain_faults($chain) \
      "(a) $scan_port($chain) reaches SCD of [join $names { and }], while chain $chain starts at [plain [$head($chain) getName]]"
  }
}

set scan_in_ports [lmap chain $chains {set scan_port($chain)}]
foreach name [lsort [array names scan_pins]] {
  if {$name ni $scan_in_ports && [llength $scan_pins($name)] > 0} {
    lappend faults "(a) $name starts no chain but reaches SCD of [plain [[lindex $scan_pins($name) 0] getName]]"
  }
}
if {[llength $reached] != $scan_chains} {
  lappend faults "(a) [llength $reached] SCD pins behind the sample pads, not $scan_chains"
}

# launch and capture clocks
foreach chain $chains {
  set clock_pin [get_pins -quiet "[$head($chain) getName]/CLK"]
  if {[llength $clock_pin] != 1} {
    cannot_check "the timing graph has no CLK pin at [plain [$head($chain) getName]]"
  }
  set capture($chain) [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {[llength $capture($chain)] != 1} {
    cannot_check "chain $chain has clocks {$capture($chain)} at its first flop"
  }
  set launch($chain) -
  if {$scan_port($chain) ne "-"} {
    set core_pin [get_pins -quiet "$scan_in($chain)/p2c"]
    if {[llength $core_pin] != 1} {
      cannot_check "the timing graph has no p2c pin at $scan_in($chain)"
    }
    set launch($chain) [lmap clock [get_property $core_pin clock_domains] {get_name $clock}]
    if {[llength $launch($chain)] != 1} {
      cannot_check "chain $chain has clocks {$launch($chain)} at $scan_in($chain)"
    }
  }
}

# ----------------------------------------------------------------------------
# (b) SCE pins from the scan_en pad
# ----------------------------------------------------------------------------

# The router's repair drives scan_en through inverter pairs as well as
# buffers and delay cells, so an even number of inverters is accepted. Any
# other cell, or one with a second input, would let another net than
# scan_en set SCE.
if {[catch {pad_of_port $block scan_en} enable_pad]} {
  cannot_check $enable_pad
}
set enable_net [[$enable_pad findITerm p2c] getNet]

foreach chain $chains {
  set buffers($chain)   0
  set inverters($chain) 0
  set net [[$head($chain) findITerm SCE] getNet]
  while {$net ne $enable_net} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
      lappend chain_faults($chain) "(b) chain $chain SCE net [plain [$net getName]] has no single cell driver"
      break
    }
    set inst    [[lindex $drivers 0] getInst]
    set master  [[$inst getMaster] getName]
    set inputs  {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      incr buffers($chain)
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inverters($chain)
    } else {
      lappend chain_faults($chain) "(b) chain $chain SCE passes [plain [$inst getName]] ($master)"
      break
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      lappend chain_faults($chain) "(b) chain $chain SCE passes [plain [$inst getName]] with no single input net"
      break
    }
    if {$buffers($chain) + $inverters($chain) > 100} {
      lappend chain_faults($chain) "(b) chain $chain SCE passes more than 100 cells"
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$net eq $enable_net && $inverters($chain) % 2 != 0} {
    lappend chain_faults($chain) "(b) chain $chain SCE is scan_en inverted by $inverters($chain) inverters"
  }
}

# ----------------------------------------------------------------------------
# (c) SCD pins in the timing fanout of the sample ports
# ----------------------------------------------------------------------------

set expected {}
foreach inst $reached {
  set pin [get_pins -quiet "[$inst getName]/SCD"]
  if {[llength $pin] != 1} {
    cannot_check "the timing graph has no SCD pin at [plain [$inst getName]]"
  }
  lappend expected [get_full_name $pin]
}
set timed {}
foreach pin [get_fanout -from $sample_ports -flat -endpoints_only -trace_arcs all] {
  set name [get_full_name $pin]
  if {[string match */SCD $name]} {
    lappend timed $name
  }
}
foreach name [lsort -unique $timed] {
  if {$name ni $expected} {
    lappend faults "(c) $name is reached from a sample port"
  }
}
foreach name $expected {
  if {$name ni $timed} {
    lappend faults "(c) the timing graph does not reach $name from the sample ports"
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "scan-in paths of $design_in, [join [lmap sdc $::env(SDC_FILES) {file tail $sdc}] { }]"
foreach chain $chains {
  set relation [expr {$launch($chain) eq $capture($chain) ? "one clock" : "crossing"}]
  set cells [expr {[info exists scan_in_cells($head($chain))] ? $scan_in_cells($head($chain)) : "-"}]
  set verdict [expr {[llength $chain_faults($chain)] == 0 ? "pass" : "FAIL"}]
  puts [format "chain %d  %-13s %-42s %2s cells to SCD  %-6s > %-6s  %-9s  SCE %2d buffers %d inverters  %s" \
    $chain $scan_port($chain) [plain [$head($chain) getName]] $cells $launch($chain) $capture($chain) $relation \
    $buffers($chain) $inverters($chain) $verdict]
  lappend faults {*}$chain_faults($chain)
}

if {[llength $faults] > 0} {
  puts "SCAN-IN PROOF FAIL: [join $faults {, }]"
  exit 1
}
puts "SCAN-IN PROOF PASS: $scan_chains scan-in paths, each held off by scan_en"
