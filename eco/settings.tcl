# ============================================================================
# settings.tcl    settings of the release 1.1 ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The ECO starts from the routed 1.0 die, whose DEF must match this sum.
set release_def_sha256 1993ab2ad9d8e1342cca0ff41f169f6d3d416b6054cf213cec1582d36c97c4f2

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

# Register map decode of a CONTROL read, from seq_pkg
set control_address    0x0001
set register_read      0x02
set state_width        3
set state_execute      2

# A new flop joins a leaf of its clock gate that holds fewer sinks than
# the kit's fanout limit.
set max_leaf_sinks     8

# New cells are placed with every 1.0 cell locked, at most this far from
# the mean place of the cells that they connect to (sites, rows).
set eco_displacement   {400 60}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters are spread over a grid of tiles on the core. A tile with fewer
# logic cells than spare_min_cells gets none; every other tile gets at least
# one, and the rest go by the tile's share of the logic. Each cluster has
# the mix below, about 1 % of the 1.0 cells in all.
set spare_tiles        8
set spare_min_cells    60
set spare_clusters     28

#   kind    master              count in a cluster
set spare_mix {
  nand2   sg13g2_nand2_1      2
  nor2    sg13g2_nor2_1       2
  inv     sg13g2_inv_1        1
  mux2    sg13g2_mux2_1       1
  buf     sg13g2_buf_1        1
  flop    sg13g2_sdfrbpq_1    1
}

# Every spare input is tied low, with at most this many inputs on a tie cell.
set spare_tie_master   sg13g2_tielo
set spare_tie_fanout   6

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair adds buffers only: every 1.0 cell and every spare is held as it is.
set eco_repair_rounds  1
