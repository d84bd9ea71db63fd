.. ===========================================================================
.. route_first_routed.rst    first routed die and its extracted timing
.. ===========================================================================

======================================
First routed die and extracted timing
======================================

1 Route
=======

The die routes clean with the layer adjustments of ``settings.tcl``
(Metal2 0.65, Metal3 0.5, 0.15 above). On the current build, global routing
takes 13 s and ends with no gcell edge over its raw capacity, though some
2,500 edges, most of them at the mouth of the north gap where the SPI port
meets the band, exceed the adjusted capacity by 4,700 tracks. Detailed
routing on 8 threads falls from 1,695 markers after the first pass to none
after the sixth, in 15 s, and its antenna step adds 311 jumpers and five
diodes. The router's lines::

  [INFO GRT-9010] 2531 gcell edges exceed the adjusted capacity by 4698 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (1915.2, 2073.6) (1944.0, 2102.4) um: 119% of what detailed routing can fill
  [INFO DRT-0199]   Number of violations = 0.

The congestion report is drawn in ``ixworth_seq_congestion.png``.

2 Extracted timing
==================

The first routed die was timed on its extraction, and three faults showed
that the estimates of the clock and repair stages had not.

- The clock tree stages estimated wires from ``set_wire_rc`` alone. The
  router warns that only the extraction rules make estimates match
  extraction (EST-0322), so ``cts.tcl`` and ``route.tcl`` now read
  ``rcx_patterns.rules`` for their estimates. On the current build's tree
  the plain values read 2.87 ns of insertion from the pad and the rules
  2.32 ns, against 2.37 ns extracted.
- Clock insertion read 4.38 ns from the clk port, against 2.4 ns estimated.
  Of that, 2.14 ns is the constraints' board driver (``sg13g2_buf_4``)
  charging 1.87 pF on the port net, the bond pad and the pad ring metal that
  the extraction adds, before the clock reaches the pad. Insertion is now
  measured from the outside pin of the clk pad, as the specification
  counts it.
- Two SPI register inputs missed the slew limit (3.88 ns against 2.51 ns)
  behind routes that detour round the north gap, and the SRAMs' hold
  margin fell from 0.10 to 0.06 ns. ``route.tcl`` now repairs limits with
  10 % in hand at global route, and repairs hold and limits again on the
  extracted wires after detailed routing, rerouting what changed. On a
  later netlist the third round of that repair stopped the router with an
  internal error, so it runs two rounds, which gave the same margins.

The router's extraction has one model, so both corners share its
parasitics. The figures of the four runs are given in the following table.
The first three are of one netlist, and the last is the current build,
whose RTL changed in between (a clock gate on each sample FIFO entry). Insertion of
the first two is read from the clk port, 2.14 ns ahead of the pad.

+---------------------------+------------+------------+------------+------------+
| Figure                    | Plain wire | Extraction | Repairs on | Current    |
|                           | estimates  | rules      | extraction | build      |
+===========================+============+============+============+============+
| setup WNS, slow (ns)      | +1.080     | +1.180     | +1.178     | +1.114     |
+---------------------------+------------+------------+------------+------------+
| hold WNS, fast (ns)       | +0.060     | +0.078     | +0.109     | +0.118     |
+---------------------------+------------+------------+------------+------------+
| hold WNS, slow (ns)       | +0.179     | +0.176     | +0.337     | +0.358     |
+---------------------------+------------+------------+------------+------------+
| clk insertion, slow (ns)  | 4.58 port  | 4.38 port  | 2.23 pad   | 2.37 pad   |
+---------------------------+------------+------------+------------+------------+
| clk skew, slow (ns)       | 0.40       | 0.45       | 0.46       | 0.42       |
+---------------------------+------------+------------+------------+------------+
| slew and capacitance      | 6, 2       | 6, 11      | 0, 0       | 0, 0       |
| misses in the core        |            |            |            |            |
+---------------------------+------------+------------+------------+------------+
| router DRC markers        | 0          | 0          | 0          | 0          |
+---------------------------+------------+------------+------------+------------+
| antenna violations        | 0          | 1          | 0          | 0          |
+---------------------------+------------+------------+------------+------------+
| standard cells            | 24,961     | 24,767     | 25,178     | 25,441     |
+---------------------------+------------+------------+------------+------------+
| route stage run time      | 57 s       | 73 s       | 72 s       | 63 s       |
+---------------------------+------------+------------+------------+------------+

3 Left open
===========

The ports fail their limits on the pad side: 27 inputs see 2.9 ns of slew
and 1.87 pF through the board driver, and the 36 output pads drive the 5 pF
board load beyond their Liberty limits. The outputs are listed for
sign-off already. The inputs depend on the driving cell that the
constraints put on the pads' outside, and on whether sign-off's extraction
gives the bond pad the same capacitance. Neither was changed here, and
sign-off has not been run on this layout.
