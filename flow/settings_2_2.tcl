# ============================================================================
# settings_2_2.tcl    layout settings of the 100 MHz die, release 2.2
# ============================================================================
#
# Read after settings_100.tcl when release 2.2 is built (FLOW_GRADE).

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
  shift   constraints/release_2_2/shift.sdc
}

# With the tree balanced to 0.3 ns, as on the 2.0 die, the routed die's
# skew came out at 0.688 ns: group 1's line_raw registers stood 0.21 ns
# above the mean that group 3's SRAM leads by 0.477 ns. The lead and the
# spread of every other sink share the 0.6 ns, so the tree is balanced to
# 0.2 ns.
set cts_max_skew        0.2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# With the 30 % of the 2.0 die, the first global route left 47 gcell edges
# one track over their adjusted capacity, all upright and in strap columns,
# under the VDD and VSS TopMetal1 straps whose via stacks to the rails take
# the tracks below them. The cells under those straps are held to 25 %,
# and the window reaches down into the channel between the south vector
# SRAMs, where four of the edges lay.
#                        x0      y0       x1       y1
set strap_window         {484.80  860.00  2531.00  1982.00}
set strap_density        25
