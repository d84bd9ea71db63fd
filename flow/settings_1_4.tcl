# ============================================================================
# settings_1_4.tcl    layout settings of the 87.5 MHz die, release 1.4
# ============================================================================
#
# Read after settings.tcl when release 1.4 is built (FLOW_GRADE). The die,
# core, pad ring, pins and pin order are those of release 1.0.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Repair sees the shift mode with scan_en timed as a tester input. The
# hold of scan_en at the fast corner is met first by delay cells after its
# pad, where they delay the whole tree rather than its leaves.
set scan_en_hold        1
set scan_en_hold_scene  shift_fast
set scan_en_hold_cell   sg13g2_dlygate4sd3_1
set scan_en_hold_cells  8

#   mode    constraints
set repair_modes {
  shift   constraints/release_1_4/shift.sdc
}

# The first layout left the test_mode net to the clock muxes' selects on a
# single inverter across the die (2.95 ns of slew at the slow corner, 2.51
# allowed), since case analysis holds it constant in every mode and repair
# saw no slew on it. Its limits are repaired with the case lifted.
set constant_limit_ports {test_mode}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# With no window, the first global route left two gcell edges one track
# over their adjusted capacity, upright and in strap columns, under the VDD
# and VSS TopMetal1 straps whose via stacks to the rails take the tracks
# below them. The cells under those straps are held to 25 % in the band
# between the vector SRAM rows and in the channel between the south ones,
# as on the 100 MHz die of release 2.2.
#                        x0      y0       x1       y1
set strap_window         {484.80  860.00  2531.00  1982.00}
set strap_layer          TopMetal1
set strap_margin         1.0
set strap_density        25

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The die carries the spare capacity of the 100 MHz grade for a later
# metal-only change, placed once the tree and its repairs are in.
set spare_tiles          8
set spare_min_cells      60
set spare_clusters       28
set spare_displacement   {400 60}
#   kind    master              count in a cluster
set spare_mix {
  nand2   sg13g2_nand2_1      2
  nor2    sg13g2_nor2_1       2
  inv     sg13g2_inv_1        1
  mux2    sg13g2_mux2_1       1
  buf     sg13g2_buf_1        1
  flop    sg13g2_sdfrbpq_1    1
}
set spare_tie_master     sg13g2_tielo
set spare_tie_fanout     6
