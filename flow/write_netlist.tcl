# ============================================================================
# write_netlist.tcl    logic netlist of a layout database
# ============================================================================

set design_in $::env(DESIGN_IN)
source $::env(FLOW_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Physical-only cells
# ----------------------------------------------------------------------------

# Bond pads, pad fillers, corners and core fillers have no logic. Supply pads
# stay, because the RTL places them.
set physical_types {COVER COVER_BUMP PAD_SPACER CORE_SPACER CORE_WELLTAP
  CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master getType] in $physical_types} {
      lappend physical_masters [$master getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set netlist_out $::env(NETLIST_OUT)
file mkdir [file dirname $netlist_out]
write_verilog -remove_cells $physical_masters $netlist_out
puts "netlist: $netlist_out without [llength $physical_masters] physical-only masters"
