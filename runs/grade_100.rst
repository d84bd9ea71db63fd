.. ===========================================================================
.. grade_100.rst    layout of the 100 MHz grade
.. ===========================================================================

===========================
Layout of the 100 MHz grade
===========================

1 Runs
======

The 100 MHz grade is the release 1.2 function laid out anew by the flow's
stage scripts with the grade's constraints (``constraints/grade_100``) and
settings (``flow/settings_100.tcl``) in ``build/ixworth_seq_100``. Each run
of the following table decided one setting. Setup is at the slow corner in
func, hold at the fast corner; placement times ideal clocks, the tree stage
estimates its wires, and the final row of a run is extracted. Skew is over
every register and SRAM clock pin of clk, from the flow's final clock
report.

+--------------------------------+-----------+------------+-----------+-----------+------------------+----------+
| Run (commit)                   | Placement | Final      | Final     | Skew,     | Overflow at      | Router   |
|                                | setup     | setup      | hold      | insertion | global route     | markers  |
+================================+===========+============+===========+===========+==================+==========+
| first grade build, lead 0.44   | -0.170 ns | +0.053 ns  | +0.121 ns | 0.55 ns,  | none             | 0        |
| ns (4aec333)                   |           |            |           | 2.49 ns   |                  |          |
+--------------------------------+-----------+------------+-----------+-----------+------------------+----------+
| chains open at the capture     | -0.171 ns | stopped at | stopped   |           | 1 edge, 1 track, | stopped  |
| flops, SCD hold cells          |           | global     |           |           | x = 1550 um      |          |
+--------------------------------+-----------+------------+-----------+-----------+------------------+----------+
| the same at 55 % density       | -0.171 ns | stopped    | stopped   |           | 1 edge, 1 track, | stopped  |
|                                |           |            |           |           | x = 1550 um      |          |
+--------------------------------+-----------+------------+-----------+-----------+------------------+----------+
| strap columns held to 30 %     | -0.173 ns | stopped    | stopped   |           | none at first,   | stopped  |
|                                |           |            |           |           | 3 edges after    |          |
|                                |           |            |           |           | repair           |          |
+--------------------------------+-----------+------------+-----------+-----------+------------------+----------+
| every net routed again after   | -0.173 ns | stopped    | stopped   |           | the same 3 edges | stopped  |
| repair (not kept)              |           |            |           |           |                  |          |
+--------------------------------+-----------+------------+-----------+-----------+------------------+----------+
| TopMetal1 with no cut          | -0.173 ns | +0.033 ns  | +0.117 ns | 0.57 ns,  | none             | 0        |
| (4523d3b)                      |           |            |           | 2.48 ns   |                  |          |
+--------------------------------+-----------+------------+-----------+-----------+------------------+----------+
| lead trimmed by the buffer's   | -0.173 ns | +0.075 ns  | +0.122 ns | 0.54 ns,  | none             | 0        |
| size, spread 0.05 ns (02758ac) |           |            |           | 2.48 ns   |                  |          |
+--------------------------------+-----------+------------+-----------+-----------+------------------+----------+
| lead 0.46 +/- 0.04 ns, trimmed | -0.173 ns | +0.055 ns  | +0.121 ns | 0.57 ns,  | none             | 0        |
| by size and one more cell (not |           |            |           | 2.48 ns   |                  |          |
| kept)                          |           |            |           |           |                  |          |
+--------------------------------+-----------+------------+-----------+-----------+------------------+----------+
| the same, line_raw gates held  | -0.173 ns | stopped    | stopped   |           | 2 edges, 1 track | stopped  |
| within 0.02 ns (not kept)      |           |            |           |           |                  |          |
+--------------------------------+-----------+------------+-----------+-----------+------------------+----------+
| the same, 40 % of Metal2 to    | -0.173 ns | stopped    | stopped   |           | 5 edges, 1 track | stopped  |
| global routes (not kept)       |           |            |           |           |                  |          |
+--------------------------------+-----------+------------+-----------+-----------+------------------+----------+
| 02758ac's settings with the    | -0.173 ns | +0.075 ns  | +0.122 ns | 0.54 ns,  | none             | 0        |
| lead window stop, the release  |           |            |           | 2.48 ns   |                  |          |
| layout                         |           |            |           |           |                  |          |
+--------------------------------+-----------+------------+-----------+-----------+------------------+----------+

2 SRAM clock lead
=================

At placement, with ideal clocks, the worst path was the vector SRAM read
into line_raw at -0.170 ns, and every other path met 10.0 ns. The tree
stage (``flow/sram_lead.tcl``) finds, by query, the registers whose D pins
each vector SRAM's A_DOUT pins reach (the 64 line_raw flops, behind eight
inferred clock gates of eight), and leads the SRAM's A_CLK and A_BIST_CLK
by X = 0.44 +/- 0.02 ns ahead of their mean clock. The pins leave their
leaf and hang, through a buf_8 beside them, on the deepest net of their
own tree path that is early enough. Delay cells then move the lead in
steps of about 0.1 ns, too coarse for the tolerance, so the one nearest to
the target is taken, and the lead buffer's size trims what is left.

X counts against the 0.6 ns skew target, which measures every register
and SRAM clock pin. The first tree left the latest sinks 0.22 ns behind
line_raw's mean, so the skew came out at 0.60 to 0.69 ns with the lead in
place, and a tighter ``-max_skew`` (0.1 ns) raised the insertion without
narrowing the spread. Delay cells in front of line_raw's own clock gates
now hold its mean 0.05 ns ahead of the latest other sink, each gate set by
its own eight flops, since the first try, which measured all 64 while it
delayed one gate, put one gate's flops 1.5 ns late. The skew is then X plus
about 0.1 ns. The lead as built, from ``make clock_tree`` on the 02758ac
build, is listed in the following table.

+-------------------------------------+----------------------+----------------------+----------------------+
| Vector SRAM                         | Lead at the tree     | Lead as built, slow  | Lead as built, fast  |
|                                     | stage, slow          |                      |                      |
+=====================================+======================+======================+======================+
| u_core.u_group0.u_mem_vector.u_sram | 0.447 ns             | 0.459 ns             | 0.197 ns             |
+-------------------------------------+----------------------+----------------------+----------------------+
| u_core.u_group1.u_mem_vector.u_sram | 0.422 ns             | 0.433 ns             | 0.184 ns             |
+-------------------------------------+----------------------+----------------------+----------------------+
| u_core.u_group2.u_mem_vector.u_sram | 0.421 ns             | 0.442 ns             | 0.187 ns             |
+-------------------------------------+----------------------+----------------------+----------------------+
| u_core.u_group3.u_mem_vector.u_sram | 0.485 ns             | 0.498 ns             | 0.211 ns             |
+-------------------------------------+----------------------+----------------------+----------------------+

Group 3's lead of 0.485 ns lies outside the tolerance of the target. A
finer trim, the lead buffer's size with one more cell, aimed at 0.46 +/-
0.04 ns, brought every lead to 0.421 to 0.460 ns, but the skew came out at
0.57 ns, and the placements that followed from it and from two other small
changes each left one to five gcell edges one track over at global route
(section 4). The release keeps 02758ac's lead, whose layout the last row
of the table rebuilds exactly (final DEF sha256 8455ed28b4b7), and the
stage now stops on a lead outside 0.42 to 0.50 ns (``sram_lead_window``),
the least that the read needs and the most that the skew target leaves
beside the registers' spread; ``make grade_100_lead_bad`` narrows the
window to 0.46 ns and sees the stage stop on group 3.

The earliest sink is group 3's SRAM clock at 1.941 ns and the latest a
line_raw flop of the same group at 2.485 ns, so the skew of 0.544 ns is
that group's lead and its registers' spread. The macros stay where the
87.5 MHz die has them, since the 10.0 ns data flow did not ask for a move:
each group's line_raw flops stand in one row 43 to 58 um from its SRAM's
A_DOUT pin edge, just outside the 40 um halo, the read closes by the lead,
and the address paths keep +0.995 ns after paying X.

3 Scan-in paths
===============

The first grade build opened chains 1, 2, 5 and 6 with clk flops beside
their pads, so four of the scan-in paths that the grade's false path
covers were crossings from the returned clocks, and the sign-off's
constrained check failed them ("rclk_w to clk: no bound on the paths to
u_core.u_group0.u_pipe.drive[6]$_DFF_PP0_/SCD"). Written with ``-from`` the
sample ports, the exception also made every sample pin an asynchronous
input to the crossing check. Each chain now opens with the flop that
captures its scan-in pad (``scan_head_capture``), which moved four capture
flops between chains, and the false path runs through the sample pads'
core pins to those flops' SCD pins. Hold repair had put the shift-hold
delay cells on the pad net that the capture flop's D pin shares on six of
the eight pads, so the tree stage now meets that hold first with five
dlygate4sd3 cells in front of each first SCD pin alone
(``reports/cts_scan_in_hold.txt``: -0.89 to -0.98 ns before, +0.18 to
+0.27 ns after). ``make scan_in_proof`` on the 02758ac build: eight scan-in
paths, each inside its returned clock, each head's SCE driven from scan_en
through buffers and pairs of inverters alone.

4 Global route
==============

With the chains changed, one upright gcell edge at x = 1550 um in the
centre of the core, where the four groups and the SPI port meet, ended one
track over its adjusted capacity. The edge lies under a TopMetal1 strap,
whose via stacks to the rails leave that gcell four tracks, and a lower
placement density (55 %) left the same column over. The cells under the
upright straps between the vector SRAM rows are now held to 30 %
(partial placement blockages), and the first route has no edge over.
Setup repair's buffers then left three edges over the group 0 fail-log
SRAM, where two nets of 780 um from y = 1054 to 1833 um crossed it and
TopMetal1, the only upright layer over an SRAM, kept one track a gcell
after its 15 % cut. Routing every net again did not clear them, and
TopMetal1 now keeps all its tracks in the grade. The three global routes
of the route stage then end with no edge over its adjusted capacity.

The margin is thin. Three later trial layouts, each from a small change of
the tree stage or the route settings, ended with one to five upright or
halo-edge gcell edges one track over, among them edges under the straps at
x = 1852 um and beside the fail-log SRAMs, and one of them came from
giving global routing 40 % of Metal2 in place of 35 %. None of them was
kept, and the release layout has none.

5 Spares and cells
==================

The spare clusters of the 1.1 change are placed once the tree and its
repairs are in (``flow/spares.tcl``): the same mix, one cluster at least
in every 8 x 8 tile of 60 logic cells or more and 28 shared by logic
count.
The 02758ac build holds 280 spare cells in 35 clusters (70 nand2, 70
nor2, 35 inv, 35 mux2, 35 buf, 35 flops) with 105 tie cells, 1.1 % of its
25,889 cells; the 1.1 die holds 288 in 36, since the grade's logic falls
into the tiles a little differently.

6 Bench
=======

At 10.0 ns the 1.2 bench failed test=fail_pin on its own placing checks
("BENCH FAIL the fail_mask frame ended after edge 56018, placed after edge
56017"): its fail_mask and fail_on_error tests count in clk cycles runs
that SPI frames of 4.14 us must fit in or span, and end frames at offsets
of up to 10.9 ns into the clk cycle. The grade's copy keeps those runs and
offsets at their 11.428 ns length in time (``eco/tb_2_0.patch``), and the
grade's function checks then pass (bench 18 of 18, coverage, mutants).
``make grade_100_bench_locked`` shows the locked bench failing and the
copy passing.

7 Not checked
=============

Spreading the cells under the straps and giving TopMetal1 its full tracks
were judged at global route and by the final timing, not by a detailed
router's run time. The lead's tolerance is met at the tree stage on
placement estimates, and the extracted lead of group 3 (0.498 ns) lies
above it, which the skew target still holds. The sign-off run of the
grade is recorded in ``runs/release_2_0.rst``.
