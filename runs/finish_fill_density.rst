.. ===========================================================================
.. finish_fill_density.rst    density fill of the final GDS
.. ===========================================================================

==================================
Density fill of the final GDS
==================================

1 Method
========

``flow/stream.py`` streams the final DEF with the kit's cell, pad, SRAM and
bond pad layouts and copies the kit's seal ring flat into the top cell.
``flow/fill.py`` then adds fill in the top cell, in tiles of 50 um, each
filled on its own offset. A pattern of a 5 um Activ square with a 1 um
GatPoly bar stays 1.2 um off every cell and off the seal ring's front-end
layers, so that no device layer lies over a cell. Metal fill keeps 0.45 um
off the drawn metal of its layer (3 um on the top metals), stays off the
pad ring, and stays off the SRAMs on the layers that they use. A second pass
of 2 um squares takes what the first leaves. The step takes 4 to 5
minutes. The kit's own fill script was not used.

2 Runs
======

The kit's density deck (``run_drc.py --density_only``) judged each fill.

- The first fill used a 5 by 2 um metal pattern whose footprint included
  its spacing, so the 2.44 um strips between the rails of the filler cells
  took none, and a sparser pattern on Metal3 and Metal4. Activ (34.93 %),
  Metal1 (34.22 %) and Metal2 (30.81 %) missed their global minimum of 35 %,
  and 40 windows of 800 um on Metal1 to Metal5 missed 25 %, down to 13 %
  on Metal4 in the middle of the band.
- With the footprint cut to the shape, Metal1 reached 43 %. The fill region,
  which is hierarchical, offered the filler only its top-level polygons
  until it was flattened. Then only Metal2 missed, at 34.04 %.
- An upright, denser first pattern on Metal2 passed it, and one window on
  Metal4 was left at 23.7 %. The fill rule tables of the kit's deck found
  1,891 markers (``AFil.c``, ``AFil.c1``, ``GFil.d``) where the device fill
  came within 1.1 um of the seal ring, which reaches 6 um past the 30 um
  edge margin.
- The last fill stands Metal4 upright too and keeps the device fill off the
  seal ring's own shapes. Both the density deck and the fill rule tables
  pass.

The densities of the last fill, on the current build, are given in the
following table as the kit's deck prints them.

+------------+----------+------------+
| Layer      | Density  | Limits     |
+============+==========+============+
| Activ      | 35.51 %  | 35 to 55 % |
+------------+----------+------------+
| GatPoly    | 15.33 %  | 15 % least |
+------------+----------+------------+
| Metal1     | 43.53 %  | 35 to 60 % |
+------------+----------+------------+
| Metal2     | 39.91 %  | 35 to 60 % |
+------------+----------+------------+
| Metal3     | 49.43 %  | 35 to 60 % |
+------------+----------+------------+
| Metal4     | 55.39 %  | 35 to 60 % |
+------------+----------+------------+
| Metal5     | 50.83 %  | 35 to 60 % |
+------------+----------+------------+
| TopMetal1  | 47.61 %  | 25 to 70 % |
+------------+----------+------------+
| TopMetal2  | 44.99 %  | 25 to 70 % |
+------------+----------+------------+

3 Left open
===========

Activ and GatPoly pass by 0.5 and 0.3 points only, because the free area
outside the cells is about a sixth of the die, so a larger core or more
filler cells would cut them below their minimum. The density deck took 11
minutes and the fill tables 8. The full DRC and LVS decks were not run on
this GDS.

4 Fill on the frozen outline
============================

The whole sign-off of the 3016 um die (commit ``0e98fc4``) failed the kit's
global GatPoly density (GFil.g), and found the fill spacing pairs of
``signoff_first_full.rst`` gone. The densities of that GDS and of the
next, with a 1.6 um GatPoly bar 1.1 um from each Activ square and rows 1 um
apart, are given in the following table. They were measured on the whole
die with a short KLayout script of drawn and fill shapes, merged, which is
not kept in the project.

+------------+-------------+-------------+------------+
| Layer      | 0e98fc4     | 7d0dac9     | Limits     |
+============+=============+=============+============+
| Activ      | 35.37 %     | 35.16 %     | 35 to 55 % |
+------------+-------------+-------------+------------+
| GatPoly    | 14.85 %     | 15.46 %     | 15 % least |
+------------+-------------+-------------+------------+

Activ keeps only 0.16 points above its floor, since the SRAMs' own Activ is
most of it and the fill area shrank with the core.
