.. ===========================================================================
.. signoff_second_full.rst    whole sign-off runs of the 3016 um die
.. ===========================================================================

=========================================
Whole sign-off runs of the 3016 um die
=========================================

1 Runs
======

The sign-off command ran whole twice on the die of the frozen outline, each
time on the routed and filled die of ``make finish``, in the func, shift
and bist modes at the slow, typical and fast corners with its own
extraction, on 10 cores. The kit's extra DRC rules were left out in both
(``[decks] extra_rules = false``), as a release run does for a design of
this size, since they took over an hour on the first die and had not ended
there. The runs are compared in the following table.

+--------------------------+---------------------------+---------------------------+
| Check                    | Commit 0e98fc4            | Commit 7d0dac9            |
|                          | (``full2``, 33 min)       | (``full3``, 30 min)       |
+==========================+===========================+===========================+
| lock, design, size,      | pass                      | pass                      |
| structure, goals         |                           |                           |
+--------------------------+---------------------------+---------------------------+
| bench, coverage          | pass, ten runs            | pass, eleven runs; 99.06 %|
|                          |                           | of lines, 98.02 % of      |
|                          |                           | branches                  |
+--------------------------+---------------------------+---------------------------+
| mutants                  | pass, 27 of 30, 20 of 20  | pass, 28 of 30, 20 of 20  |
+--------------------------+---------------------------+---------------------------+
| gatesim                  | pass, 20 of 20            | pass, 22 of 22            |
+--------------------------+---------------------------+---------------------------+
| equiv, rtl               | pass                      | pass                      |
+--------------------------+---------------------------+---------------------------+
| crossings                | pass                      | pass                      |
+--------------------------+---------------------------+---------------------------+
| slack                    | pass, setup +1.115 ns,    | pass, setup +1.077 ns,    |
|                          | hold +0.126 ns            | hold +0.118 ns            |
+--------------------------+---------------------------+---------------------------+
| clocks                   | fail, 5 clock pins over   | pass, clock pin slew      |
|                          | 150 ps at typical         | 121.8 ps at most          |
+--------------------------+---------------------------+---------------------------+
| electrical, sdc,         | pass                      | pass                      |
| constrained, exceptions, |                           |                           |
| corners, parasitics      |                           |                           |
+--------------------------+---------------------------+---------------------------+
| placement, macros, grid, | pass                      | pass                      |
| routing, antenna, power  |                           |                           |
+--------------------------+---------------------------+---------------------------+
| ir                       | pass                      | pass, 0.229 % on VDD,     |
|                          |                           | 0.225 % on VSS            |
+--------------------------+---------------------------+---------------------------+
| drc                      | fail, GFil.g (global      | pass, 591 rules and the   |
|                          | GatPoly density)          | density deck, 0 markers   |
+--------------------------+---------------------------+---------------------------+
| lvs                      | pass, 25 of 25            | pass, 25 of 25            |
+--------------------------+---------------------------+---------------------------+
| verdict                  | SIGNOFF FAIL              | SIGNOFF PASS              |
+--------------------------+---------------------------+---------------------------+

The last lines of the run of ``7d0dac9`` were::

  PASS  drc          3 of 3 items passed, 1688 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: not counted: 981 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ixworth_seq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Diagnosis and fixes between the runs
======================================

- Clocks: the clock pins over 150 ps sat behind leaf buffers of the SPI
  port that the region fence had pushed outside it, up to 270 um from their
  flops, and behind buf_2 leaves and inferred gates that drove their flops
  alone. Tree buffers now join the region of their sinks, and weak leaves
  get buf_4 (``flow/cts.tcl``).
- DRC: the smaller die left GatPoly at 14.85 % of the die against the
  kit's 15 %. The device fill's GatPoly bar is wider (``finish_fill_density.rst``).
- The idle power ratio of the first die was 15.1 %, over its limit; the
  register clock gate of ``power_register_gate.rst`` brought it to 13.5 %.
- The repair of the shift mode moved into every repair stage as a second
  mode (``eco_shift_hold.rst``).

3 Project checks
================

The project's own checks ran on the same build of ``7d0dac9``, with the
results of the following table.

+-------------------------------+---------------------------+-----------------------+
| Check                         | Result                    | Limit                 |
+===============================+===========================+=======================+
| ``make clock_tree``           | insertion 2.649 ns, skew  | 3.5 ns, 0.6 ns        |
|                               | 0.506 ns (slow corner)    |                       |
+-------------------------------+---------------------------+-----------------------+
| ``make scan_shift``           | all 8 chains shift, 607   | balanced chains       |
|                               | or 608 flops each         |                       |
+-------------------------------+---------------------------+-----------------------+
| ``make gating_share``         | 92.4 % of 4,861 flops     | at least 90 %         |
+-------------------------------+---------------------------+-----------------------+
| ``make reset_check``          | 36 outputs known from the | none unknown          |
|                               | first cycle after reset,  |                       |
|                               | RTL and netlist           |                       |
+-------------------------------+---------------------------+-----------------------+
| ``make power_ratio``          | idle 13.5 %, one group    | 15 %, 40 %            |
|                               | 35.2 %                    |                       |
+-------------------------------+---------------------------+-----------------------+

4 Not run or not judged
=======================

- The kit's extra DRC rules were not run.
- The equivalence in the rtl check rests on 20,000 random cycles for 1,083
  of 16,401 compare points, and both equivalence checks hold scan_en and
  test_mode at 0.
- The crossing check lists three ``other`` crossings with their reasons
  without verifying them, and leaves Gray coding and data stability to the
  bench.
- The bond pads' Pad.fR markers against their I/O cells are noted and not
  counted.
