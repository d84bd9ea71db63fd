.. ===========================================================================
.. eco_shift_hold.rst    trial hold repair of the shift mode on the routed die
.. ===========================================================================

=========================================
Trial hold repair of the scan shift mode
=========================================

1 Cause
=======

The first whole sign-off (``signoff_first_full.rst``) found hold misses of
up to 2.04 ns at the slow corner and 0.88 ns at the fast one in the shift
mode, on the paths from the borrowed sample pads into the first flop of
each chain. The shift constraints take the scan inputs with a minimum delay
of 0 ns against clk, while the clock reaches the flops about 2.4 ns after
the pad, and the flow repairs hold with the functional constraints alone.

2 Trial
=======

A scripted stage on the routed database of the rebuilt die (``build/fix``)
read the shift constraints, removed the fill cells, ran one round of the
router's repair on extracted wires with the 0.1 ns hold margin, and placed
the fill cells again. It ran in 13 s and inserted 80 hold buffers, and its
figures are given in the following table.

+-------------------------------------+-------------+-------------+
| Figure                              | Before      | After       |
+=====================================+=============+=============+
| hold WNS, shift (ns)                | -2.135      | +0.118      |
+-------------------------------------+-------------+-------------+
| setup WNS, func, slow (ns)          | +1.104      | -5.531      |
+-------------------------------------+-------------+-------------+
| setup TNS, func, slow (ns)          | 0           | -70.0       |
+-------------------------------------+-------------+-------------+

The chains of up to 12 delay cells sit on the sample pads' nets in front of
the first scan flops' SCD pins, which the functional mode still times as
crossings from the returned clocks (bound 11.428 ns after the 5.1 ns input
delay), so the functional setup failed by 5.5 ns. The stage was not kept.
A repair that bounds the inserted delay by the functional crossing's slack,
or a scan input taken through a register of its own, is the next attempt.
