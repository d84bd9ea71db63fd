.. ===========================================================================
.. equiv_global_netlist.rst    first proof of the placed netlist
.. ===========================================================================

=====================================
Equivalence of the placed netlist
=====================================

1 Result
========

The netlist of the global placement database, with scan flops, stitched
chains, lockup latches and tie cells, is proved equal to the RTL in
functional mode. The netlist is written by ``flow/write_netlist.tcl`` without
bond pads, pad fillers and corners, and the proof is run by ``make equiv``
(``tools/equiv.sh``). Its figures are given in the following table.

+-----------------------------------------+-------------------------------+
| Figure                                  | Value                         |
+=========================================+===============================+
| netlist cells                           | about 22,000                  |
+-----------------------------------------+-------------------------------+
| registers, RTL and netlist              | 4,519 and 4,978               |
+-----------------------------------------+-------------------------------+
| inferred clock gates                    | 428                           |
+-----------------------------------------+-------------------------------+
| lockup latches                          | 31                            |
+-----------------------------------------+-------------------------------+
| compared: ports, SRAM input pins        | 36, 1,776                     |
+-----------------------------------------+-------------------------------+
| held inputs                             | scan_en and test_mode at 0    |
+-----------------------------------------+-------------------------------+
| proof time, 4 threads                   | 12 to 16 s                    |
+-----------------------------------------+-------------------------------+
| synthesis to proof from a clean build   | 34 s                          |
+-----------------------------------------+-------------------------------+

The ten clock gates of the RTL (groups, shared logic, BIST, forwarded clocks
and sample FIFOs) are present in both designs. The 428 gates that synthesis
infers and the lockup latches have no partner in the RTL.

2 Setup
=======

The first attempts and what each decided are listed in the following table.

+---------------------------------+------------------+-------------------------------+
| Attempt                         | Answer           | Cause and fix                 |
+=================================+==================+===============================+
| registers paired by name, pad   | differ           | The held test pins stopped at |
| cells as boxes                  |                  | the pads, so the scan output  |
|                                 |                  | multiplexers were free. The   |
|                                 |                  | pad library is read from a    |
|                                 |                  | copy without its pad mark.    |
+---------------------------------+------------------+-------------------------------+
| registers paired by name, pads  | no answer        | Lockup latches and inferred   |
| as buffers                      | (78 s)           | gate latches have no partner, |
|                                 |                  | and preset flops are mapped   |
|                                 |                  | as inverted reset flops.      |
+---------------------------------+------------------+-------------------------------+
| paired, complements allowed     | refused          | Needs plain clocks, which the |
|                                 |                  | test clock multiplexers and   |
|                                 |                  | lockup latches break.         |
+---------------------------------+------------------+-------------------------------+
| registers free, alike after     | proof (12 s)     | Kept.                         |
| four clock ticks                |                  |                               |
+---------------------------------+------------------+-------------------------------+
| as above, from reset            | proof (14 s)     | Not kept, since it assumes    |
|                                 |                  | the reset.                    |
+---------------------------------+------------------+-------------------------------+

The first attempts read an RTL a few edits newer than the netlist, and such
a pair also differed at ``spi_miso``, where the SPI frame flag had changed.
The reference and the netlist are therefore always built from one checkout.
The cause of the first attempt was read from its differing points, which
named the test pin behind its pad. The other attempts, with the times shown,
were repeated on a matching pair.

3 Faults
========

Two copies of the netlist with one gate changed were checked with the same
job, as listed in the following table. Neither passed. Both ended without an
answer near the wall budget of 300 s that was then set. Both listed the
changed gate among the suspect cells, and the second named it as the one
change that mends every difference.

+-------------------------------------------+--------------+-----------+
| Change                                    | Answer       | Time      |
+===========================================+==============+===========+
| ``_13342_`` NAND2 to NOR2, fetch line     | no answer    | 279 s     |
| decode of group 0                         |              |           |
+-------------------------------------------+--------------+-----------+
| ``_19427_`` A21OI to O21AI, data of       | no answer    | 268 s     |
| ``u_group0.u_pipe.drive[2]``              |              |           |
+-------------------------------------------+--------------+-----------+
| the same, with ``make equiv``'s budget    | no answer    | 167 s     |
| of 180 s                                  |              |           |
+-------------------------------------------+--------------+-----------+

A fault can therefore cost CI the whole budget.

4 Not compared
==============

The following are outside this proof:

- scan shift and capture, lockup latches, the test clock multiplexers and
  the test-mode reset bypasses, because both test pins are held at 0,
- glitches on clocks and resets and the clock-domain crossings,
- the first four ticks after power-up,
- the SRAM contents, since the macros are compared at their pins alone,
- the supply pads, and the cells of the layout after global placement.
