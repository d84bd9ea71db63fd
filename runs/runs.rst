.. ===========================================================================
.. runs.rst    table of layout runs
.. ===========================================================================

==========
Runs
==========

1 Table
=======

Each run that decided something is listed in the following table, with its
record. Setup is at the slow corner in func with ideal clocks, and hold at
the fast corner before the clock tree. Overflow is that of a trial global
route, and no run has reached detailed routing, so no DRC count exists yet.

+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| Run                       | Stage | WNS     | TNS    | Hold   | Overflow       | DRC  | Cell area |
|                           |       | (ns)    | (ns)   | (ns)   |                |      | (mm2)     |
+===========================+=======+=========+========+========+================+======+===========+
| first netlist             | synth | +0.02   | 0      |        |                |      | 0.382     |
| (synth_first_netlist)     |       | (est.)  |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| nearest branch first      | place | -1.021  | -1.021 |        |                |      | 0.483     |
| (place_scan_links)        |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| side clocks parted        | place | +0.586  | 0      | -0.232 |                |      | 0.483     |
| (place_scan_links)        |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| no guidance               | place | +0.797  | 0      | -0.161 | none           |      | 0.483     |
| (place_first_pass)        |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| group regions             | place | -8.765  | -4,963 | -0.135 |                |      | 0.551     |
| (place_unit_fences)       |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| SPI and BIST in the gap   | place | -0.116  | -0.116 | -0.168 | tracks free    |      | 0.496     |
| (place_first_pass)        |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| SPI alone in the gap      | place | +0.901  | 0      | -0.181 | tracks free    |      | 0.487     |
| (place_first_pass)        |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+

The last run is the one that the Makefile builds, and its picture is
``ixworth_seq_place.png``.
