# ============================================================================
# settings_3_2.tcl    layout settings of the 1024-line part, release 3.2
# ============================================================================
#
# Read after settings_1k.tcl when release 3.2 is built (FLOW_GRADE).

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

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# With the 30 % of the 3.0 part, the first global route left three gcell
# edges one track over their adjusted capacity, all upright and in strap
# columns, under the VDD and VSS TopMetal1 straps whose via stacks to the
# rails take the tracks below them. With 25 % one edge was left, beside a
# column. The cells under those straps are held to 20 % in the part's window.
set strap_density        20
