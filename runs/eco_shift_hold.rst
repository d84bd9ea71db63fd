.. ===========================================================================
.. eco_shift_hold.rst    hold repair of the scan shift mode
.. ===========================================================================

==================================
Hold repair of the scan shift mode
==================================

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

3 Second attempt: a flow-only constraint and a shift stage
==========================================================

The functional bound and the shift hold of the scan inputs leave a window.
At sign-off's extraction the sample pad reaches its core pin 6.14 ns after
the returned clock, against 11.10 ns required at the first scan flop's SCD,
so up to 4.96 ns of delay may follow the pad, while shift hold needs about
2 ns. The clock tree and routing stages read a flow-only file after
func.sdc that added the shift mode's minimum input delay on the sample
pads, and a stage on the routed die repaired the rest with shift.sdc
alone, holding the scan-input nets. On commit ``a2d7bab`` sign-off's slack
check passed every mode (shift hold +0.364 ns). The next rebuild showed
the weakness of a repair that sees one mode: the shift stage added 4 ns of
hold delay on spi_cs_n, which broke its functional bound of 11.428 ns by
1.34 ns, and it could not mend a sample capture flop's D pin behind the
held nets (-0.13 ns).

4 Third attempt: both modes in every repair
===========================================

The router takes several constraint modes in one session. From the clock
tree on, every stage reads shift.sdc as a second mode with a slow and a fast
scene (``read_repair_modes`` in flow/load.tcl), so that each hold repair
sees the shift paths and the functional bounds together. A trial on a routed
database repaired 54 endpoints of both modes with 46 buffers, and left
functional setup at +1.113 ns. The flow-only constraint file went, and the
last stage (``flow/eco.tcl``) now repairs once more in both modes where the
final extraction finds hold short.

+-------------------------------+-------------+-------------+-------------+
| Figure                        | Trial       | Second      | Both modes  |
|                               |             | attempt     |             |
+===============================+=============+=============+=============+
| shift hold, worst (ns)        | +0.118      | -0.130      | met         |
+-------------------------------+-------------+-------------+-------------+
| func setup, slow (ns)         | -5.531      | -1.338      | +1.077      |
+-------------------------------+-------------+-------------+-------------+
| hold, all modes (ns)          |             |             | +0.118      |
+-------------------------------+-------------+-------------+-------------+

The figures of the last two columns are sign-off's (``--only slack``): the
second attempt's on the rebuild after the register clock gate, and the last
on commit ``7d0dac9``, whose whole run is recorded in
``signoff_second_full.rst``. The flow's own extraction puts 1.5 pF on the
I/O cell's pad pin, where sign-off's puts none, and so reads functional
setup on the scan-input and spi_cs_n paths about 3 ns worse than sign-off
does (-1.914 ns at the finish stage of the same build); the sign-off
figure is the one that counts, and the finish stage's report is read with
that in mind.
