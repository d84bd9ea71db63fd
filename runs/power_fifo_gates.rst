.. ===========================================================================
.. power_fifo_gates.rst    idle power and the sample FIFO entry gates
.. ===========================================================================

=====================================
Idle power and the FIFO entry gates
=====================================

1 Cause
=======

The first run of the power ratio check (``make power_ratio``) on the routed
die found idle standard-cell power at 17.6 % of full load, over the limit of
15 %, with one group at 38.1 %. Of the 2.917 mW of idle power, 1.08 mW went
to the two sample FIFOs: their 256 entry registers were clocked on every
returned-clock edge, and only their data multiplexers held them. Synthesis
infers no clock gate on that branch, because the test clock multiplexer
also puts clk on it. The idle workload keeps both FIFOs running, as a
calibrated tester does between bursts.

2 Fix
=====

Each FIFO entry now has its own instantiated clock gate, opened only in the
cycle in which the writer fills it (``rtl/sample_sync.sv``). The check was
run again on the routed die of commit ``ad2a17d``, with the figures of the
following table (typical corner, windows of 4,571 ns, macros and pads left
out).

+-----------------------------+-----------+-----------+
| Figure                      | Before    | After     |
+=============================+===========+===========+
| full load (mW)              | 16.576    | 16.000    |
+-----------------------------+-----------+-----------+
| one group (mW)              | 6.310     | 5.799     |
+-----------------------------+-----------+-----------+
| idle (mW)                   | 2.917     | 2.384     |
+-----------------------------+-----------+-----------+
| idle share (limit 15 %)     | 17.6 %    | 14.9 %    |
+-----------------------------+-----------+-----------+
| one-group share (limit 40 %)| 38.1 %    | 36.2 %    |
+-----------------------------+-----------+-----------+

Idle now passes with 0.1 point to spare. What remains of it is mostly the
always-open shared branch of the tree (about 1.1 mW in the first run) and
the ungated trunk from the pad to the root gates, which the next work on
the tree can lower. The sign-off command's own power figure reads the
registers' clock-pin power about twice as high as the router does; the
ratios move by 0.1 point between the two.
