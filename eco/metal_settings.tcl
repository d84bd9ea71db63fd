# ============================================================================
# metal_settings.tcl    settings of the release 1.2 metal-only ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The change starts from the routed and filled 1.1 die, whose DEF must
# match this sum.
set release_def_sha256 a3c6023c745c329487159569215687c7ddfc0fb0c32a9636d5c9f45dda1ff0a6

# ----------------------------------------------------------------------------
# Spares used
# ----------------------------------------------------------------------------

# The change is mapped by hand onto the spare clusters of release 1.1
# nearest the logic that each part joins (doc/integration.rst section 11).
# Each group's error term is
#
#   B_N of eco_fail_unmasked_g = NAND2(NAND2(error_g, fail_on_error), INV(any_fail_g))
#                              = any_fail_g | (error_g & fail_on_error)
#
# on the NAND2 pair and the inverter of one cluster, next to that group's
# any_fail and error flops and its 1.1 mask gate.
set error_clusters {
  0 spare_3_4_1
  1 spare_3_3_0
  2 spare_4_4_0
  3 spare_4_3_0
}

# The CONTROL read-back of bit 16 in the same form, next to read_data[16]:
#
#   D of read_data[16] = NAND2(NAND2(control_read, fail_on_error), INV(1.1 D))
set read_cluster   spare_4_3_1

# The spare scan flop that holds CONTROL.fail_on_error: the one nearest the
# buffers that drive the leaves of the CONTROL register's clock gates and
# its reset net (about 70 um), so that its clock adds a short branch to one
# leaf. Write data bit 16 comes 690 um to it through the spare buffer of
# the cluster next to data_q[16], so that data_q[16]'s own net gains 40 um.
set flop_cluster   spare_3_3_0
set data_cluster   spare_4_5_0

# The register and net names of the patched RTL's netlist
set flop_name      u_core.u_spi.u_regs.fail_on_error
set mask_name      u_core.u_spi.u_regs.fail_mask
set control_read   eco_control_read_and_1_0_out

# A new sink joins a leaf of its clock gate that holds fewer sinks than the
# kit's fanout limit, and a reset or scan enable net with fewer loads.
set max_leaf_sinks 8
set max_fanout     8

# A scan enable net is taken from the flops within this distance (um).
set enable_reach   150

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Unchanged nets are held as special nets while the changed ones route.
# An unchanged net that must give way to a changed net's pin is named here,
# with its cause, and routed with the changed nets; none is needed.
set freed_nets {}
