.. ===========================================================================
.. runs.rst    table of layout runs
.. ===========================================================================

==========
Runs
==========

1 Table
=======

Each run that decided something is listed in the following table, with its
record. Setup is at the slow corner in func and hold at the fast corner.
Placement runs time ideal clocks with hold before the clock tree, clock tree
runs estimate their wires, and routed runs are extracted. Overflow of a
placement run is that of a trial global route. Of a routed run it counts
the gcell edges over their adjusted capacity, none of which is over its raw
capacity, and DRC is the router's marker count.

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
| forwarded clocks on the   | cts   | +0.365  | 0      | -2.960 |                |      | 0.476     |
| tree (cts_forwarded\_     |       |         |        |        |                |      |           |
| clocks)                   |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| forwarded clocks hung on  | cts   | +1.055  | 0      | +0.101 |                |      | 0.483     |
| the root (cts_forwarded\_ |       |         |        |        |                |      |           |
| clocks)                   |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| plain wire estimates      | route | +1.080  | 0      | +0.060 | 3,833 tracks,  | 0    | 0.486     |
| (route_first_routed)      |       |         |        |        | 2,216 edges    |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| repairs on extraction     | route | +1.178  | 0      | +0.109 |                | 0    | 0.485     |
| (route_first_routed)      |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| current build, filled     | route | +1.114  | 0      | +0.118 | 4,698 tracks,  | 0    | 0.509     |
| (route_first_routed,      |       |         |        |        | 2,531 edges    |      |           |
| finish_fill_density)      |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| signed-off build, commit  | route | +1.114  | 0      | +0.121 |                | 0    | 0.509     |
| ad2a17d (signoff_first\_  |       |         |        |        |                |      |           |
| full)                     |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| ports on TopMetal1        | route | +1.104  | 0      | +0.119 |                | 0    | 0.510     |
| (signoff_first_full)      |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| 53 % outline, 3016 um die | place | +1.152  | 0      | -0.120 |                |      | 0.483     |
| (rtl_freeze)              |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| shift repair in one mode, | route | +1.115  | 0      | +0.126 | 5,889 tracks,  | 0    | 0.512     |
| commit 0e98fc4 (eco\_     |       |         |        |        | 2,965 edges    |      |           |
| shift_hold, signoff\_     |       |         |        |        |                |      |           |
| second_full)              |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| register gate, both modes | place | +1.196  | 0      | -0.123 |                |      | 0.484     |
| in repair, commit 7d0dac9 |       |         |        |        |                |      |           |
| (rtl_freeze)              |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| signed-off build, commit  | route | +1.077  | 0      | +0.118 | 5,887 tracks,  | 0    | 0.517     |
| 7d0dac9 (signoff\_        |       |         |        |        | 2,971 edges    |      |           |
| second_full)              |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| timeset registers out of  | route | +1.066  | 0      | +0.101 | 143 tracks,    |      | 0.505     |
| the SPI region, global    | (gr)  | (est.)  |        |        | 122 edges      |      |           |
| route (route_north_gap)   |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| no SPI region, commit of  | route | +1.133  | 0      | +0.119 | none           | 0    | 0.512     |
| route_north_gap           |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| release 1.0, commit       | route | +1.133  | 0      | +0.119 | none           | 0    | 0.512     |
| ad214b6, clean checkout   |       |         |        |        |                |      |           |
| (release_1_0)             |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| ECO of release 1.1 on the | route | +1.132  | 0      | +0.119 | none           | 0    | 0.518     |
| 1.0 die, commit 24c1325   |       |         |        |        |                |      |           |
| (eco_1_1)                 |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| release 1.1, commit       | route | +1.132  | 0      | +0.119 | none           | 0    | 0.518     |
| 04ccf44, clean checkout   |       |         |        |        |                |      |           |
| (release_1_1)             |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| metal-only ECO of release | route | +1.132  | 0      | +0.119 | none           | 0    | 0.518     |
| 1.2 on the 1.1 die, first |       |         |        |        |                |      |           |
| build, commit 501359e     |       |         |        |        |                |      |           |
| (eco_1_2, section 6)      |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| release 1.2, commit       | route | +1.132  | 0      | +0.119 | none           | 0    | 0.518     |
| a2cef74, clean checkout   |       |         |        |        |                |      |           |
| (eco_1_2, release_1_2)    |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| 100 MHz grade, first      | place | -0.170  | -41.2  | -0.246 |                |      | 0.480     |
| build, commit 4aec333     |       |         |        |        |                |      |           |
| (grade_100)               |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| the same, SRAM clocks led | route | +0.053  | 0      | +0.121 | none           | 0    | 0.513     |
| by 0.44 ns (grade_100)    |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| chains open at the        | route | stopped |        |        | 1 edge, 1      |      |           |
| capture flops (grade_100) | (gr)  |         |        |        | track          |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| strap columns held to     | route | stopped |        |        | 3 edges after  |      |           |
| 30 % (grade_100)          | (gr)  |         |        |        | repair         |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| TopMetal1 with no cut,    | route | +0.033  | 0      | +0.117 | none           | 0    | 0.515     |
| commit 4523d3b            |       |         |        |        |                |      |           |
| (grade_100)               |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| lead trimmed, commit      | route | +0.075  | 0      | +0.122 | none           | 0    | 0.515     |
| 02758ac (grade_100)       |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| release 2.0, commit       | route | +0.075  | 0      | +0.122 | none           | 0    | 0.515     |
| e9cf43a, clean checkout   |       |         |        |        |                |      |           |
| (grade_100, release_2_0)  |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| 1024-line part, first     | place |         |        |        |                |      | 0.471     |
| placement on a trial core |       |         |        |        |                |      |           |
| of 52.7 % (part_1k)       |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| core at 53 %, arrangement | route | stopped |        |        | 4 edges, 1     |      |           |
| A (part_1k)               | (gr)  |         |        |        | track          |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| strap columns held to     | route | stopped |        |        | 3 edges, 1     |      |           |
| 30 % (part_1k)            | (gr)  |         |        |        | track          |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| arrangement B, fail logs  | route | stopped |        |        | 7 edges, 1     |      |           |
| at the outer edges        | (gr)  |         |        |        | track          |      |           |
| (part_1k)                 |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| arrangement A, 45 % of    | route | +0.007  | 0      | +0.121 | none           | 0    | 0.517     |
| Metal2 to global routes   |       |         |        |        |                |      |           |
| (part_1k)                 |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| release 3.0, commit       | route | +0.007  | 0      | +0.121 | none           | 0    | 0.517     |
| 20d4bc8, clean checkout   |       |         |        |        |                |      |           |
| (part_1k, release_3_0)    |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| supply straps, vias over  | eco   |         |        |        |                | 112, | as 1.2,   |
| the grid's (straps), 1.3, |       |         |        |        |                | 112, | 2.0, 3.0  |
| 2.1, 3.1                  |       |         |        |        |                | 84   |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| supply straps, vias clear | eco   | as 1.2, | 0      | as     | no net routed  | 0;   | as 1.2,   |
| of the grid's, 65 um VDD  |       | 2.0,    |        | before |                | slit | 2.0, 3.0  |
| straps (straps,           |       | 3.0     |        |        |                | rule |           |
| release_1_3, commit       |       |         |        |        |                | 7, 6 |           |
| 97327e3)                  |       |         |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+
| supply straps split at 28 | eco   | as 1.2, | 0      | as     | no net routed  | 0    | as 1.2,   |
| um (straps, release_1_3)  |       | 2.0,    |        | before |                |      | 2.0, 3.0  |
|                           |       | 3.0     |        |        |                |      |           |
+---------------------------+-------+---------+--------+--------+----------------+------+-----------+

The release 1.0 run is the one that ``make finish`` builds. Its placement
is drawn in ``ixworth_seq_place.png``, its routed die in
``ixworth_seq_final.png`` and its global route congestion in
``ixworth_seq_congestion.png``. The ECO run is the one that ``make eco``
builds on it, drawn in ``ixworth_seq_eco.png``, and the 1.2 run the one
that ``make eco12`` builds on that, drawn in ``ixworth_seq_eco12.png``. The
100 MHz grade's last run is the one that ``make grade_100`` builds, drawn
in ``ixworth_seq_100_place.png``, ``ixworth_seq_100_final.png`` and
``ixworth_seq_100_congestion.png``.

The supply strap changes of releases 1.3, 2.1 and 3.1 are recorded in
``straps.rst``, where the slit rule counts are the kit's extra rules'
markers on 1.3 and 3.1; the close-up of two south straps of the 1.3 die
is ``ixworth_seq_eco13_straps.png``. The 1024-line part's runs are
recorded in ``part_1k.rst``. Its last run is
the one that ``make part_1k`` builds, drawn in ``ixworth_seq_1k_place.png``,
``ixworth_seq_1k_final.png`` and ``ixworth_seq_1k_congestion.png``.

The layout runs of releases 1.4, 2.2 and 3.2, each part laid out anew, are
recorded in ``relayout.rst``, with the first global route of every run.
Their last runs are those that ``make r14``, ``r22`` and ``r32`` build,
drawn in ``ixworth_seq_r14_place.png``, ``_final.png`` and
``_congestion.png`` (and r22, r32); their release runs are recorded in
``release_1_4.rst``.
The kit's seal ring rule Seal.n on the whole GDS of the three parts and
on corners cut out of them, with the check that now runs it, is recorded
in ``seal_ring.rst``; no layout was changed.
