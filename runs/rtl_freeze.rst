.. ===========================================================================
.. rtl_freeze.rst    RTL freeze and the fixed outline
.. ===========================================================================

============
RTL freeze
============

The RTL, REALIGN_DEPTH and the outline are frozen at commit ``7d0dac9``.
Any later change to ``rtl/``, to REALIGN_DEPTH or to the outline in
``flow/settings.tcl`` needs a reason from a report, a review finding or a
failing test, named in its commit message and in a run record.

1 Frozen design
===============

The frozen design is described in the following table.

+---------------------------------+-------------------------------------------+
| Item                            | Value                                     |
+=================================+===========================================+
| RTL                             | ``rtl/*.sv`` of commit ``7d0dac9``        |
+---------------------------------+-------------------------------------------+
| REALIGN_DEPTH                   | 24 (``realign_depth.rst``)                |
+---------------------------------+-------------------------------------------+
| die                             | 3016 x 3016 um                            |
+---------------------------------+-------------------------------------------+
| core                            | 2286.24 x 2286.90 um (4763 sites by 605   |
|                                 | rows), origin at 364.80, 362.88 um        |
+---------------------------------+-------------------------------------------+
| pad slots                       | 29 an edge, 81 um pitch                   |
+---------------------------------+-------------------------------------------+

2 Outline
=========

The outline follows the 53 % start on a square core from the placed cell
area. The placement of the full RTL on the earlier 2340 um core filled
50.6 % (flow place stage, ``reports/place_summary.txt`` of the build of
``ad2a17d``), that is 2.771 mm2 of SRAMs and cells, which at 53 % needs a
core of 5.228 mm2, a square of 2286 um. With the core ring, the I/O cells
and the pad row this gives the 3016 um die.

The figures of the placement on the frozen outline are given in the
following table, from the flow's place stage report
(``build/ixworth_seq/reports/place_summary.txt``, ``make place`` of commit
``7d0dac9``).

+---------------------------------+-------------+
| Figure                          | Value       |
+=================================+=============+
| placed standard cells           | 23,231      |
+---------------------------------+-------------+
| of them buffers and inverters   | 6,780       |
+---------------------------------+-------------+
| scan flops                      | 4,861       |
+---------------------------------+-------------+
| clock gates                     | 471         |
+---------------------------------+-------------+
| cell area                       | 0.484 mm2   |
+---------------------------------+-------------+
| macro area                      | 2.285 mm2   |
+---------------------------------+-------------+
| utilization                     | 53.0 %      |
+---------------------------------+-------------+

The last RTL change before the freeze, the SPI register clock gate
(``power_register_gate.rst``), came from the power ratio report and added
one clock gate.

3 Scan chains
=============

The chains of the frozen build, stitched by location after the first
global placement (``build/ixworth_seq/reports/scan_chains.txt``), are given
in the following table. Each enters on a borrowed sample pad and leaves
through a multiplexer in front of a borrowed drive pad under test_mode, and
``make scan_shift`` shifted a pattern through all eight on the final
netlist.

+-------+--------------+-------------+-------+----------+---------+
| Chain | Scan in      | Scan out    | Flops | Branches | Lockups |
+=======+==============+=============+=======+==========+=========+
| 0     | sample_g0[0] | drive_g0[0] | 608   | 5        | 4       |
+-------+--------------+-------------+-------+----------+---------+
| 1     | sample_g0[1] | drive_g0[1] | 607   | 5        | 4       |
+-------+--------------+-------------+-------+----------+---------+
| 2     | sample_g1[0] | drive_g1[0] | 608   | 5        | 4       |
+-------+--------------+-------------+-------+----------+---------+
| 3     | sample_g1[1] | drive_g1[1] | 607   | 5        | 4       |
+-------+--------------+-------------+-------+----------+---------+
| 4     | sample_g2[0] | drive_g2[0] | 608   | 4        | 3       |
+-------+--------------+-------------+-------+----------+---------+
| 5     | sample_g2[1] | drive_g2[1] | 608   | 4        | 3       |
+-------+--------------+-------------+-------+----------+---------+
| 6     | sample_g3[0] | drive_g3[0] | 608   | 7        | 6       |
+-------+--------------+-------------+-------+----------+---------+
| 7     | sample_g3[1] | drive_g3[1] | 607   | 4        | 3       |
+-------+--------------+-------------+-------+----------+---------+

No branch segment ends on a synchronizer's first stage, which the crossing
check of the whole sign-off run confirms.
