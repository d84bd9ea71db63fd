.. ===========================================================================
.. synth_first_netlist.rst    first synthesis of the full RTL
.. ===========================================================================

===============================
First netlist of the full RTL
===============================

1 Result
========

The first synthesis of the full RTL with the functional constraints meets
the 11.428 ns clock by the synthesis estimate, with 0.02 ns to spare. It
holds no inferred clock gate, so only the root gates stop clocks. Its figures
are given in the following table.

+------------------------------------------+------------+
| Figure                                   | Value      |
+==========================================+============+
| standard cells                           | 22,272     |
+------------------------------------------+------------+
| of them buffers and inverters            | 4,906      |
+------------------------------------------+------------+
| standard cells without buffers, inverters| 17,366     |
+------------------------------------------+------------+
| standard cell area                       | 0.382 mm2  |
+------------------------------------------+------------+
| registers                                | 4,504      |
+------------------------------------------+------------+
| inferred clock gates                     | 0          |
+------------------------------------------+------------+
| flops behind a gate that can stop        | 74.3 %     |
+------------------------------------------+------------+

The 74.3 % are the flops of the four group gates and the BIST gate. The
shared gate is enabled by a constant, so its flops do not count
(``reports/clock_gating.txt`` of the synth stage).

2 Cause
=======

Synthesis turns an enable into a clock gate only where the register's
asynchronous reset is timed to the clock. Every register here is reset by a
``reset_sync`` output, which is ``test_mode ? rst_n : stage2_q``, and the
functional constraints take ``rst_n`` as an asynchronous pin under a delay
bound. Either makes the reset untimed.

Trial synthesis runs of the same RTL separated the two causes. Their
results are given in the following table, where the cell count includes the
81 pads and 8 SRAMs.

+-------------------------------------+-------+----------+----------------+
| Trial                               | Gates | Cells    | Flops behind   |
|                                     |       |          | a working gate |
+=====================================+=======+==========+================+
| as committed                        | 0     | 22,361   | 74.3 %         |
+-------------------------------------+-------+----------+----------------+
| bypass multiplexer removed          | 0     | 22,474   | 74.3 %         |
+-------------------------------------+-------+----------+----------------+
| ``rst_n`` out of the delay bound,   | 0     | 22,361   | 74.3 %         |
| timed against ``clk``               |       |          |                |
+-------------------------------------+-------+----------+----------------+
| both                                | 426   | 17,512   | 91.8 %         |
+-------------------------------------+-------+----------+----------------+

With both changed, 2,949 register bits go behind 426 gates, their enable
multiplexers go, and the netlist loses about 4,850 cells. Neither change is
in the committed RTL or constraints, so the ungated netlist is the one that
was placed.

3 Open
======

Both the reset bypass and the constraints on ``rst_n`` have to change
before the 90 % goal for gated flops can be met: the scan reset has to reach
the registers without a multiplexer on the reset path, and ``rst_n`` has to
be timed. Equivalence was not run on this netlist.
