.. ===========================================================================
.. eco_1_1.rst    the release 1.1 ECO on the routed 1.0 die
.. ===========================================================================

=====================
Release 1.1 ECO
=====================

1 Change and start
==================

Release 1.1 makes ``CONTROL[15:12]`` a per-group fail mask (interface
specification, sections 4.4, 7.4 and 9.2) as a functional ECO on the routed
die of release 1.0, and places spare cells for later metal-only changes.
``make eco`` rebuilt the 1.0 die and compared its DEF with the release's
sum before any ECO stage ran::

  ECO START PASS: build/ixworth_seq/final.def is the release 1.0 layout (sha256 1993ab2ad9d8e1342cca0ff41f169f6d3d416b6054cf213cec1582d36c97c4f2)

The figures of this record come from the ECO build of commit ``24c1325``
and its whole sign-off run (``build/signoff/eco_full1``), unless a line
names another run. ``release_1_1.rst`` gives the release build.

2 Patch
=======

The patched RTL's netlist (17,682 cells, 4,865 registers) put the four
``fail_mask`` flops on the CONTROL register's clock gates ``clockgate$_22``
and ``clockgate$_23``, with their data from ``data_q[15:12]``. The edit
stage made the patch by hand on the 1.0 netlist rather than copying the
patched netlist's cones: the 1.0 cone of each ``read_data`` bit is 144 to
151 gates and the patched one 180 to 182, where an OR of the 1.0 data with
the mask on a CONTROL read needs one gate a bit and a shared decode. The
21 cells are listed in the following table.

+-----------------------------+-------+-------------------------------------------+
| Cells                       | Count | Function                                  |
+=============================+=======+===========================================+
| sg13g2_sdfrbpq_1            | 4     | ``fail_mask[3:0]``, two on each leaf of   |
|                             |       | the two CONTROL gates                     |
+-----------------------------+-------+-------------------------------------------+
| sg13g2_nor2b_1              | 4     | a group's flag passed while its bit is    |
|                             |       | clear, into the 1.0 OR4 of the fail pin   |
+-----------------------------+-------+-------------------------------------------+
| sg13g2_nor4_1, and4_1,      | 9     | decode of a CONTROL read (state EXECUTE,  |
| and3_1                      |       | command 0x02, address 0x0001)             |
+-----------------------------+-------+-------------------------------------------+
| sg13g2_a21o_1               | 4     | ``read_data[15:12]``: the 1.0 data, or    |
|                             |       | the mask on a CONTROL read                |
+-----------------------------+-------+-------------------------------------------+

No 1.0 cell was removed: the OR4 keeps its place and its output, and only
its inputs moved to the new gates. The sign-off equiv check proved the ECO
die's netlist equal to the patched RTL's netlist (6 of 6 items, with
``scan_en`` and ``test_mode`` at 0).

The new flops joined the shortest chains, each between two flops of the
same clock root (``u_gate_shared``), so no lockup latch was added::

  fail_mask[0]  chain 1, before cfg_timeset[384], 122 um of scan wire
  fail_mask[1]  chain 7, before u_sample_e.sample[6], 1099 um of scan wire
  fail_mask[2]  chain 3, before u_sample_w.read_count_q[2], 1482 um of scan wire
  fail_mask[3]  chain 2, before cfg_timeset[399], 58 um of scan wire

The chains went from 607 or 608 flops to 608, with one of 609, and
``make scan_shift`` passed on the ECO die: ``SCAN SHIFT PASS: 8 chains,
4865 flops, 673 pattern bits each``.

3 Spares
========

36 clusters of 8 spares went into the 8 by 8 tiles with 60 logic cells or
more, one or more a tile by its share of the logic: 72 NAND2, 72 NOR2, 36
inverters, 36 multiplexers, 36 buffers and 36 scan flops, 288 in all
(1.1 % of the 25,770 cells of 1.0), with 108 tie cells. One spare flop was
legalized 47.4 um from its cluster, the rest within a few microns. They
are drawn in ``ixworth_seq_eco.png`` and listed in the integration notes,
section 11.

4 Route and repair
==================

The first build repaired hold on extracted wires with every 1.0 cell held
but every net free. The router's repair found no hold violation, yet padded
170 endpoints that met hold by less than its margin for coupling, and added
150 buffers on 1.0 nets that sign-off had passed as they stood. The route
stage now holds every 1.0 net too, so that repair can only buffer the ECO's
own nets, and added 4 buffers: one for a fanout of 9 on the mask flops'
reset net and three for hold on new scan links.

The stage took up the wires of the 47 nets whose pins the edit changed,
routed them and the new nets (no gcell edge over its adjusted
capacity, no router marker after the second pass), then repaired and
routed the repair's nets again. The frozen check counted 280 nets
rerouted: 133 new nets, 47 whose pins changed, and 100 unchanged 1.0 nets
whose wires the router moved, each next to a new cell's pin. Two runs on
the edit database looked for a route that leaves those 100 alone:

- Every unchanged net held as a special net: the router found no access
  point on 98 pins of the new cells, whose Metal1 pins the 1.0 wires
  cover, and stopped.
- Every unchanged net held except those with a wire within 5 um of a new
  cell (3,694 nets free): 0 markers, and the same 100 nets moved.

The 100 moved nets are therefore the ones that the new cells' pins need.
A third run, after the release build, held every unchanged net and moved
each new cell that the router named as having no pin access to the
nearest free site in its row or the four rows on either side. The router
names one such pin a run, and each run took 30 to 40 s, so the search
moved one decode gate six sites without clearing its pin and then found no
free site for a second, in a dense part of the SPI register logic, and was
stopped. A site search that reads the 1.0 wires over each candidate's pins
directly was not written. The 100 moved nets stay listed in the README.

5 Figures before and after
==========================

The following table compares the release 1.0 build (``runs/release_1_0.rst``)
with the ECO die.

+-------------------------------------+---------------------+---------------------+
| Figure                              | 1.0                 | 1.1 ECO             |
+=====================================+=====================+=====================+
| setup slack, slow, func and bist    | +1.133 ns           | +1.132 ns           |
+-------------------------------------+---------------------+---------------------+
| hold slack, fast                    | +0.119 ns           | +0.119 ns           |
+-------------------------------------+---------------------+---------------------+
| capture setup, hold slow and fast   | +1.139, +0.357,     | +1.138, +0.357,     |
|                                     | +0.118 ns           | +0.118 ns           |
+-------------------------------------+---------------------+---------------------+
| clock insertion and skew            | 2.374 ns, 0.306 ns  | 2.402 ns, 0.333 ns  |
+-------------------------------------+---------------------+---------------------+
| placed cells, cell area             | 25,770, 0.512 mm2   | 26,191, 0.518 mm2   |
+-------------------------------------+---------------------+---------------------+
| sign-off power, full load           | 167.36 mW           | 167.37 mW           |
+-------------------------------------+---------------------+---------------------+
| project power, full, one, idle      | 183.0, 59.0,        | 183.0, 59.0,        |
|                                     | 17.5 mW             | 17.5 mW             |
+-------------------------------------+---------------------+---------------------+
| power ratios, idle and one group    | 11.6 %, 34.1 %      | 11.6 %, 34.1 %      |
+-------------------------------------+---------------------+---------------------+
| IR drop at full load, VDD and VSS   | 0.235 %, 0.233 %    | 0.235 %, 0.233 %    |
+-------------------------------------+---------------------+---------------------+
| IR drop at 1.25 times full load     | 0.545 %, 0.543 %    | 0.545 %, 0.543 %    |
+-------------------------------------+---------------------+---------------------+
| gating share                        | 92.4 % of 4,861     | 91.7 % of 4,901     |
+-------------------------------------+---------------------+---------------------+
| Activ and GatPoly density           | 37.40 %, 17.11 %    | 37.40 %, 17.10 %    |
+-------------------------------------+---------------------+---------------------+
| DRC, LVS                            | 0, clean            | 0, clean            |
+-------------------------------------+---------------------+---------------------+

The latest clock sink is now a ``fail_mask`` flop, on the CONTROL gate's
leaf that gained two sinks. The gating share counts the 36 spare flops,
whose clocks are tied, as ungated; without them it is 92.4 % of 4,865.

The frozen check of the whole sign-off run::

  PASS  frozen       6 of 6 items passed, 260 s
        note: clock_tree: frozen.except allows 40 changes

with ``cells_added`` 421 (21 patch cells, 288 spares, 108 tie cells and 4
repair buffers), ``cells_removed``, ``cells_resized`` and ``cells_moved``
each 0, and ``nets_rerouted`` 280. Its placement, pins, pin order, outline and
clock tree items found no change beyond the except list, which names the
four ``fail_mask`` flops and the 36 spare flops as new clock sinks.

The run ended ``SIGNOFF FAIL ixworth_seq_eco (not signed off): 30 passed;
failed: record``, because ``runs/signoff.csv`` held no row for the ECO
configuration yet. Its bench and gatesim ran the eleven 1.0 tests, since
the design description gained ``test=fail_mask`` while it ran. A
``--only frozen,goals,gatesim`` run on the same die
(``build/signoff/eco_gatesim``) then passed the frozen check and the
frozen goals (``cells_added = 421``, ``nets_rerouted = 280``, with no
bound), and ``PASS  gatesim      24 of 24 items passed, 935 s``: the twelve
tests, ``test=fail_mask`` included, on the patched RTL's netlist and the
ECO die's netlist, each from four start states. Its other goals measured
no figure in a run of three checks and failed.

The kit's extra DRC rules ran on the ECO die's GDS in a drc run of their
own (``make drc_extra CHECK_BUILD=build/ixworth_seq_eco CHECK_OUT=build/eco
CHECK_CONFIG=signoff/ixworth_seq_eco.toml``, GDS sha256 ``c65c777f2739``
streamed from the final DEF of sha256 ``a3c6023c745c``, which the release
build reproduced)::

  PASS  drc          3 of 3 items passed, 3343 s
        deck: ran 863 KLayout rules, density

with only the 981 Pad.fR notes inside the bond pads' black boxes, as on
the 1.0 die.

6 Not checked
=============

- The 100 unchanged nets that the router moved next to the new cells
  (section 4).
- A pin access that leaves the 1.0 wires alone was searched for in part (section 4).
- The project's constraint check (``check_constraints.tcl``) reports the
  spare flops' tied clock pins as untimed on the ECO die; it runs on the
  1.0 die in CI, and the sign-off constrained check passes on the ECO die.
