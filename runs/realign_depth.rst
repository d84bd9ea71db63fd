.. ===========================================================================
.. realign_depth.rst    choice of REALIGN_DEPTH from the cell count
.. ===========================================================================

==========================
Choice of REALIGN_DEPTH
==========================

The plan sizes the die for about 31,000 placed cells, an estimate, and lets
REALIGN_DEPTH move between 12 and 24 to come nearest it. The first full
netlist with clock gates inferred (build ``build/me/flow2``, REALIGN_DEPTH
16) gave the counts of the following table.

+-----------------------------------+-----------+
| Figure                            | Count     |
+===================================+===========+
| cells after synthesis             | 17,469    |
+-----------------------------------+-----------+
| of them registers                 | 4,509     |
+-----------------------------------+-----------+
| placed standard cells             | 23,042    |
+-----------------------------------+-----------+
| of them buffers and inverters     | 7,004     |
+-----------------------------------+-----------+

A stage of the realignment line is 11 bits (expect, compare enable, valid,
match-wait flag and eligible bit) in each of four groups, with its share of
the tap multiplexer, so 8 more stages add roughly 600 placed cells. Even
the largest depth stays well below 31,000, so REALIGN_DEPTH is set to 24,
the value nearest the estimate. No logic was added to reach a count. The
larger depth also leaves the most room for the card's round trip (15
cycles beyond the FIFO crossing at the default offset).
