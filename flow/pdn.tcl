# ============================================================================
# pdn.tcl    core ring, rails, straps and SRAM grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
  -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4, and Metal5 stripes cross
# them up to the TopMetal1 straps. VDD! is exposed only in the 39 um at the
# pin edge, so the stripes start 10 um in and repeat every 40 um, which puts
# one pair over that band whichever way the macro faces.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
