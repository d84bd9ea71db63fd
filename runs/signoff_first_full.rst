.. ===========================================================================
.. signoff_first_full.rst    first whole sign-off run of the die
.. ===========================================================================

===============================
First whole sign-off of the die
===============================

1 Run
=====

The sign-off command ran whole on commit ``ad2a17d``, the routed and filled
die of ``make finish`` (25,441 standard cells, REALIGN_DEPTH 24), in all
three modes at the slow, typical and fast corners with its own extraction
(``build/signoff/full``, 10 cores). Its verdict per check is given in the
following table.

+--------------------------+---------+------------------------------------------+
| Check                    | Verdict | Figure or cause                          |
+==========================+=========+==========================================+
| lock, design, size       | pass    | 17,008 of 62,000 planned cells           |
+--------------------------+---------+------------------------------------------+
| bench, coverage, mutants | pass    | ten runs; 98.8 % lines, 96.3 % branches; |
|                          |         | 26 of 30 and 20 of 20 mutants            |
+--------------------------+---------+------------------------------------------+
| gatesim                  | pass    | 20 of 20 netlist runs                    |
+--------------------------+---------+------------------------------------------+
| equiv, rtl, structure    | pass    | 1,083 of 16,401 points of rtl rest on    |
|                          |         | random cycles                            |
+--------------------------+---------+------------------------------------------+
| crossings                | fail    | 4 of 15 items, below                     |
+--------------------------+---------+------------------------------------------+
| slack                    | fail    | 6 of 63 items, all in the shift mode     |
+--------------------------+---------+------------------------------------------+
| clocks, electrical, sdc, | pass    |                                          |
| constrained, exceptions, |         |                                          |
| corners, parasitics      |         |                                          |
+--------------------------+---------+------------------------------------------+
| placement, macros, grid, | pass    | IR drop 0.25 % on VDD, 0.23 % on VSS     |
| antenna, power, ir       |         |                                          |
+--------------------------+---------+------------------------------------------+
| routing                  | fail    | top_layer, below                         |
+--------------------------+---------+------------------------------------------+
| lvs                      | pass    | 25 of 25 items                           |
+--------------------------+---------+------------------------------------------+
| drc                      | open    | 35 fill spacing markers so far, below    |
+--------------------------+---------+------------------------------------------+

In the functional and BIST modes setup slack is +1.114 ns at the slow corner
and hold slack +0.121 ns at the fast one. The report's failing lines were::

  fail hold/shift/slow_1p08V_125C: -2.0356 ns (at least 0), sample_g0[1] to
    u_core.u_group0.u_pipe.drive[5]$_DFF_PP1_/SCD; 4 of 11192 endpoints miss
  fail removal/shift/slow_1p08V_125C: -0.44071 ns (at least 0), rst_n to
    u_core.u_spi.u_shift.command[0]$_DFFE_PN0P_/RESET_B; 13 of 243 endpoints miss
  fail top_layer: 63 nets above TopMetal1: clk on TopMetal2 at 1495.000 105.000 um
  fail unlisted/func: 3 crossings with no [[crossing]] entry: spi_cs_n
    (asynchronous) to u_core.u_spi.frame_ready_q (clk), ...
  fail reset/rst_n: rst_n to u_core.u_clk_rst.u_reset_rclk_e.stage1_q: stage 1
    of 2 ... feeds scan_lockup_6_0

2 Diagnosis and fixes
=====================

- Shift hold and removal: the flow repairs hold with the functional
  constraints only, so the scan-in paths from the borrowed sample pads, which
  arrive about 2 ns ahead of the tree, and ``rst_n``, which the shift mode
  times against clk, were never repaired. A hold repair in the shift mode
  on the routed database is the next step; it stays in ``signoff/pending``.
- Top layer: the bond pads gave each signal port a TopMetal2 shape. The
  floorplan now moves it to TopMetal1, where the bond pad's pin covers the
  same square. The routing check on the rebuilt die (``build/signoff/
  recheck``) passes.
- Crossings: three SPI crossings into the reset-release flag and the
  handshake flops that ``rst_n`` clears had no entry, and one entry named the
  chip-select synchronizer twice. With the entries added, the crossings
  check on the rebuilt die (``build/signoff/recheck2``) fails only the
  lockup latch that scan stitching put behind the rclk_e reset
  synchronizer's first stage; stitching must leave synchronizer stages out of
  the chains, which stays in ``signoff/pending``.

- DRC: the kit deck's back-end and extra rules marked 35 places where metal
  fill stands closer than the fill-to-metal spacing to drawn metal (21 on
  Metal2, 7 on Metal4, 5 on Metal3, one each on Metal5 and TopMetal1), and
  the bond pads' Pad.fR markers, which the command does not count. The fill
  script's keep-out must cover the metal inside the cells and macros too.
  One extra-rule part of the run had not ended when this record was written.

The project's own checks on the same build: clock insertion 2.373 ns and
skew 0.422 ns (``make clock_tree``), all eight chains shift (``make
scan_shift``), 92.4 % of 4,861 flops gated (``make gating_share``), and
idle at 14.9 % and one group at 36.2 % of full-load standard-cell power
(``make power_ratio``).
