.. ===========================================================================
.. place_unit_fences.rst    regions for the groups' registers
.. ===========================================================================

=====================================
Regions for the groups' registers
=====================================

1 Trial
=======

To hold the logic of each group against the pin edge of its vector SRAM, a
trial gave each group a region over its quarter of the middle band and put
the group's registers in it. Only registers keep their unit's name in the
flat netlist, so the gates that compute between them could not be named.

2 Result
========

The placer keeps every cell that is not a member out of a region, so the
four regions, which cover the band, drove the unnamed logic into the
columns beside the SRAMs and the gaps. Legalization moved cells up to
1,161 um, and repair added about 6,000 buffers. The result on the same netlist is
given in the following table.

+-------------------------+----------+------------+---------+-----------+
| Run                     | WNS      | TNS        | Cells   | Buffers   |
+=========================+==========+============+=========+===========+
| no group regions        | +0.901   | 0          | 27,736  | 9,516     |
+-------------------------+----------+------------+---------+-----------+
| group regions           | -8.765   | -4,962.8   | 33,671  | 15,479    |
+-------------------------+----------+------------+---------+-----------+

The worst path of the trial ran from an SPI configuration register
(``cfg_tap``) to a group's match register through 18 cells, and the resets
from ``rst_n`` missed by as much. Group regions were dropped. Keeping the group
modules apart in synthesis would name their gates, but it renames the
registers inside them, which the constraints and sign-off pair by name, so it
was not tried further.
