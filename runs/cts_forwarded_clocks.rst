.. ===========================================================================
.. cts_forwarded_clocks.rst    forwarded clocks taken off the tree
.. ===========================================================================

=====================================
Forwarded clocks taken off the tree
=====================================

1 First tree
============

The first clock tree was built with the two forwarded clock gates
(``u_core.u_clk_rst.u_fclk_w`` and ``u_fclk_e``) on the clock like every
other sink. The tree builder balanced each gate's clock pin with the
registers, at 2.3 to 2.7 ns, and left the gate to drive its pad across
1.2 mm of unbuffered wire. The forwarded clock then reached the pad input
(``c2p``) at 5.4 to 5.6 ns, about 2.5 ns after the output registers, and
its pad output at 10.3 ns at the slow corner. Every drive output failed hold against
its forwarded clock at the fast corner, as these lines of the report show::

  min_delay/hold group fclk_e
  drive_g3[6] (output)                    5.48    2.52   -2.96 (VIOLATED)
  min_delay/hold group fclk_w
  drive_g0[7] (output)                    5.27    2.53   -2.74 (VIOLATED)

2 Fix
=====

``flow/cts.tcl`` now takes each gate's clock pin off the clock before the
tree is built. Afterwards the gate is hung on the net of the clk pad, and a
chain of ``sg13g2_buf_8`` about every 400 um carries its output along the
south gap and the band to the pad. After setup repair, delay cells in front
of the gate set the pad input 0.5 ns ahead of the mean clock of the output
registers at the slow corner, within 0.05 ns, and the chain is kept from
later repairs. The registers are found as the startpoints of the paths timed
against the forwarded clock. Hold repair then pads the few drive outputs
whose falling edge leaves the pad faster than the rising forwarded clock.

The result is given in the following table. The lead is the registers'
mean clock less the clock at the pad input. The first two columns are of one
placement with estimated wires, and the last is of the current build, routed
and extracted.

+--------------------------------+-------------+-------------+--------------+
| Figure                         | On the tree | Hung on the | Routed and   |
|                                |             | root        | extracted    |
+================================+=============+=============+==============+
| fclk_w lead, slow (ns)         | -2.45       | 0.48        | 0.56         |
+--------------------------------+-------------+-------------+--------------+
| fclk_e lead, slow (ns)         | -2.50       | 0.42        | 0.53         |
+--------------------------------+-------------+-------------+--------------+
| fclk_w lead, fast (ns)         | -1.32       | 0.29        | 0.27         |
+--------------------------------+-------------+-------------+--------------+
| fclk_e lead, fast (ns)         | -1.41       | 0.23        | 0.24         |
+--------------------------------+-------------+-------------+--------------+
| output hold WNS, fast (ns)     | -2.96       | +0.30       | +0.31        |
+--------------------------------+-------------+-------------+--------------+
| output setup WNS, slow (ns)    | +8.95       | +3.15       | +3.22        |
+--------------------------------+-------------+-------------+--------------+

The first tree's output setup looks generous only because its forwarded
clock came so late. Output setup keeps 3.2 ns rather than the 5 ns of the
plan, because the drive pads take 3.5 to 4 ns into the 5 pF board load at
the slow corner. The lead at the fast corner is about half that
at the slow corner, as every delay in both paths scales alike. The forwarded
clock's latency was read with both corners in one session, and a check with
the fast corner alone was not run.
