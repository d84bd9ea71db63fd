.. ===========================================================================
.. place_scan_links.rst    scan links between two side clocks
.. ===========================================================================

=====================================
Scan links between two side clocks
=====================================

1 Failure
=========

The first placement with stitched chains missed setup by 1.02 ns on a scan
link, from a lockup latch on ``rclk_e`` to an SPI flop's scan input:

.. code-block:: text

   Startpoint: scan_lockup_4_2 (negative level-sensitive latch clocked by rclk_e)
   Endpoint: u_core.u_spi.u_shift.write_data[42]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by spi_sck)
                                    -1.02   slack (VIOLATED)

2 Cause
=======

The stitch walked each chain to the nearest flop one clock branch at a time,
so a chain could pass from the returned-clock branch straight into the SPI
branch. No functional path joins these two clocks, and the constraints bound
only their crossings with ``clk``, so the link was timed as a synchronous
path between 11.428 ns and 40 ns clocks. The scan input's setup check of the
flop has no condition on ``SCE``, so ``scan_en`` held low does not remove it.

3 Fix
=====

The stitch now follows a side clock (a returned clock or the SPI clock)
with a branch of the core clock, and where no core branch is left in the
chain it splits the largest core segment to stand between the two. Each scan
link then crosses only between ``clk`` and one side clock, which the
constraints bound. The result on the same netlist and constraints is given
in the following table.

+-----------------------+-----------+-----------+----------------+
| Run                   | WNS       | TNS       | Lockup latches |
+=======================+===========+===========+================+
| nearest branch first  | -1.021 ns | -1.021 ns | 39             |
+-----------------------+-----------+-----------+----------------+
| side clocks parted    | +0.586 ns | 0         | 43             |
+-----------------------+-----------+-----------+----------------+

The shift mode, in which every branch runs on ``clk``, was not timed.
