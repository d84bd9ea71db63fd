# ============================================================================
# settings_100.tcl    layout settings of the 100 MHz grade
# ============================================================================
#
# Read after settings.tcl when the grade is built (FLOW_GRADE). The die,
# core, pad ring, pins and pin order are those of the 87.5 MHz die, and
# only what the 10.0 ns period asks for is set again here.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The vector SRAM's read (clock to output 9.05 ns at the slow corner, 9.50
# with the derate) leaves no room for line_raw's setup in 10.0 ns, so the
# SRAMs are clocked X = sram_lead ahead of the mean clock of the registers
# that take their read data: at least 0.31 ns with no margin and 0.42 ns
# with 0.1 ns of it, as the specification derives (doc/spec.rst, section
# 14). The target is 0.44 ns, so that the tolerance keeps 0.42 ns. The
# cells that set the lead move it in steps of 0.02 to 0.1 ns, which can
# leave it outside that tolerance, so the stage stops only on a lead
# outside sram_lead_window, the least lead that the read needs and the
# most that the skew target leaves beside the registers' spread. The
# lead buffer hangs on the deepest tree net early enough for a buffer and
# its wire (sram_lead_allowance), and buffers or delay cells in front of it
# (sram_lead_steps, each the one nearest to the target) set the lead. The lead
# counts against the 0.6 ns skew target, so the registers' clock gates
# are delayed first until their mean stands sram_lead_spread ahead of the
# latest other sink: the skew is then about X plus that spread.
set sram_lead_cells     *u_mem_vector.u_sram
set sram_lead_pins      {A_CLK A_BIST_CLK}
set sram_lead_data      A_DOUT*
set sram_lead           0.44
set sram_lead_tolerance 0.02
set sram_lead_window    {0.42 0.50}
set sram_lead_allowance 0.15
set sram_lead_buffer    sg13g2_buf_8
set sram_lead_steps {
  sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
set sram_lead_spread    0.05
set sram_lead_sizes     {sg13g2_buf_16 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The grade carries the spare capacity that the release 1.1 change gave the
# 87.5 MHz die, for a later metal-only change: clusters of the mix below
# on an 8 by 8 grid of tiles, at least one in each tile with logic and 28
# shared by logic count (35 on the grade, 36 on the 1.1 die), about 1 % of
# the cells, inputs tied low and marked dont_touch. They are placed
# once the tree and its repairs are in, so that no flop of theirs joins the
# tree, with every other cell held.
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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each chain opens with the flop that captures its scan-in pad, so that the
# scan-in path, false in func and bist, lies inside that flop's returned
# clock and crosses to no other. Its shift hold is met ahead of hold repair
# with delay cells in front of the SCD pin alone, which leaves the capture
# flop's D pin on the bare pad net.
set scan_head_capture    1
set scan_in_hold         1
set scan_in_ports        {sample_g*}
set scan_in_hold_scene   shift_fast
set scan_in_hold_cell    sg13g2_dlygate4sd3_1
set scan_in_hold_cells   12

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# At 60 % the centre of the core, where the four groups and the SPI port
# meet, left one upright gcell edge one track over its adjusted capacity at
# global route, at x = 1550 um, under a TopMetal1 strap whose via stacks to
# the rails leave that gcell 4 tracks. Spreading the cells to 55 % left the
# same column over. The cells under each upright strap are held to 30 % in
# the band between the vector SRAM rows and their halos, where the logic
# lies and no cell is fixed.
#                        x0      y0       x1       y1
set strap_window         {484.80 1030.00  2531.00  1982.00}
set strap_layer          TopMetal1
set strap_margin         1.0
set strap_density        30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Over the SRAMs TopMetal1 is the only upright layer, and its 15 % cut left
# one track a gcell there: two nets of setup repair's buffers, 780 um long
# over the group 0 and 1 fail-log SRAMs, then left three gcell edges one
# track over at global route. TopMetal1 keeps all its tracks.
#   layer       share cut
set route_adjustments {
  Metal2        0.65
  Metal3        0.50
  Metal4        0.15
  Metal5        0.15
  TopMetal1     0.00
}
