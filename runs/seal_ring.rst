.. ===========================================================================
.. seal_ring.rst    the seal ring's Passiv ring on releases 1.4, 2.2 and 3.2
.. ===========================================================================

========================================================
The seal ring's Passiv ring on releases 1.4, 2.2 and 3.2
========================================================

1 Question
==========

A run of the kit's DRC on areas cut out of the GDS of releases 1.4, 2.2
and 3.2 (``build/ixworth_seq_r14/straps/final.gds``, ``_r22``, ``_r32``)
reported rule Seal.n, "Sealring must be enclosed by an unbroken Passiv
ring", at (46.100, 47.600), (47.600, 45.100) and (2968.400, 47.600) um on
the 3016 um dies and at (2548.400, 47.600) um in place of the third on the
2596 um part: at the steps of the lower-left and lower-right corners of the
seal ring. The sign-off drc check of the three dies passes. This record
says what the kit's rule asks, what it finds on the whole die and on cut
areas, and what the project now checks.

2 The rule and the ring
=======================

The kit's deck (``ihp-sg13g2.drc``, its sealring table, rule decks section
6.10) takes the Passiv (9/0) shapes outside EdgeSeal (39/0), fills the
holes of that region, and marks every EdgeSeal shape outside the filled
holes. EdgeSeal is therefore clean only when a closed Passiv ring runs
around it within the same layout.

The GDS step draws the seal ring with the kit's script and PCell for the
die's size (``Makefile``, ``$(BUILD)/sealring.gds``), and ``flow/stream.py``
copies its shapes into the die's top cell unchanged. On each die the
EdgeSeal ring runs from 32.2 um inside the die edge, in 4.2 um steps at the
corners, and the Passiv ring outside it from 25.0 to 29.2 um. ``make
r14_check_seal_ring_layers`` (and ``r22_``, ``r32_``) reads the final GDS
with the klayout module and finds, on each part, the merged EdgeSeal to be
the ring alone's with nothing added, and the merged Passiv to be the ring
alone's plus 81 polygons, one for each of the 81 bond pads, all from
72.1 um inside the die edge.

3 Runs
======

All runs are on the working checkout, whose files are those of commit
``b3b4712`` (and the next two commits, which add ``seal_ring_decks`` and
``seal_ring_layers``, for those runs), with the build folder rebuilt from empty by ``make
r14_straps``, ``r22_straps`` and ``r32_straps``; the final DEFs carry the
sha256 of the release build of ``a6bbaad`` (d98c6dbb..., dbb8ab8b...,
473fd36c...).

+----------------------------------+--------------------------------------+------------------------------------+---------+
| Run                              | Layout                               | Result                             | Time    |
+==================================+======================================+====================================+=========+
| ``make r14_check_seal_ring``     | whole 1.4 die, the kit's sealring    | SEAL RING PASS: 13 rules, no       | 235 s   |
|                                  | table; four 150 um corner cuts of    | marker; SEAL RING CUTS PASS: 7     | (whole  |
|                                  | the die and of the ring alone        | Seal.n markers in each cut, the    | run and |
|                                  |                                      | ring alone's                       | cuts)   |
+----------------------------------+--------------------------------------+------------------------------------+---------+
| ``make r22_check_seal_ring``     | the same on the 2.2 die              | the same                           | 251 s   |
+----------------------------------+--------------------------------------+------------------------------------+---------+
| ``make r32_check_seal_ring``     | the same on the 3.2 die (2596 um)    | the same                           | 180 s   |
+----------------------------------+--------------------------------------+------------------------------------+---------+
| ``make r14_check_seal_ring_bad`` | the 1.4 die with a 10 um break in    | SEAL RING FAIL, Seal.n 24; the     | 494 s   |
|                                  | the south Passiv ring (x 1000 to     | other three bad cases fail as      | (with   |
|                                  | 1010 um); cuts matched to the wrong  | written (section 4)                | the     |
|                                  | corners; a missing report; a report  |                                    | check)  |
|                                  | of the passiv table alone            |                                    |         |
+----------------------------------+--------------------------------------+------------------------------------+---------+
| ``signoff run                    | whole 1.4 die, the kit's main rules  | drc PASS, 591 rules and density;   | 877 s   |
| signoff/ixworth_seq_r14.toml     | (Seal.n run in flat mode)            | Seal.n 0 markers in                |         |
| --only drc`` (own ``--out``)     |                                      | ``drc/back.lyrdb``; 981 Pad.fR     |         |
|                                  |                                      | markers inside the kit's pads, not |         |
|                                  |                                      | counted                            |         |
+----------------------------------+--------------------------------------+------------------------------------+---------+
| ``make drc_extra_r14``           | whole 1.4 die, main and extra rules  | drc PASS, 863 rules and density,   | 1,126 s |
|                                  |                                      | no counted marker                  |         |
+----------------------------------+--------------------------------------+------------------------------------+---------+
| ``make drc_extra_r22``           | whole 2.2 die, main and extra rules  | drc PASS, 863 rules and density,   | 1,359 s |
|                                  |                                      | no counted marker                  |         |
+----------------------------------+--------------------------------------+------------------------------------+---------+
| ``make drc_extra_r32``           | whole 3.2 die, main and extra rules  | drc PASS, 863 rules and density,   | 1,072 s |
|                                  |                                      | no counted marker                  |         |
+----------------------------------+--------------------------------------+------------------------------------+---------+
| ``make                           | the kit's DRC script with every      | markers of 14 and 15 rules on 1.4  | 48 to   |
| r14_check_seal_ring_decks``,     | table, main and extra rules, on the  | and 2.2, 12 and 17 on 3.2 (section | 73 s    |
| ``r22_``, ``r32_``               | lower-left and lower-right 150 um    | 3.1)                               | each    |
|                                  | cuts of each die                     |                                    |         |
+----------------------------------+--------------------------------------+------------------------------------+---------+

3.1 The full decks on a corner cut
----------------------------------

``make r14_check_seal_ring_decks`` (and ``r22_``, ``r32_``) runs the kit's
DRC script with every table and the extra rules on the lower-left and
lower-right cuts that the seal ring check writes, and counts each rule's
markers by kind from its report (``scripts/seal_ring/seal_ring.py
decks``). The cuts carry the markers of 14 and 15 rules on 1.4 and on 2.2,
and of 12 and 17 on 3.2, and every marker but Seal.n's is of one of two
kinds:

- the window's global density (AFil.g, GFil.g, M1.j, M3.j, M5.j, TM1.c,
  TM2.c), whose marker is the whole 150 um cut, as density is judged over
  the layout given;
- a shape cut by the cut's edge (AFil.a1, GFil.b, CntB.c, CntB.g2, V2.c,
  V3.c, V4.c, and on 3.2's lower-right cut M2Fil.a1, M4Fil.a1, TM1Fil.a
  and TM2Fil.a), whose marker touches that edge.

Seal.n marks 7 EdgeSeal shapes in each cut: the two straight sides, which
run to the cut's edges, and the five corner steps, which stand clear of
them. These are the same 7 polygons that the same table marks on the kit's
seal ring alone, cut the same way, in every corner of every part (``make
r*_check_seal_ring``): a cut takes all but a corner of the Passiv ring
away, so no hole of it encloses the EdgeSeal in the cut. The places
reported in section 1 lie at the corner steps that the cuts mark
(``build/r14/seal_ring/die_cuts/ll.lyrdb`` and ``lr.lyrdb``): (46.1, 47.6)
um is 1.3 um from the step from (40.6, 40.6) to (44.8, 49.0) um, (47.6,
45.1) um 0.3 um from the step from (44.8, 36.4) to (49.0, 44.8) um, and
(2968.4, 47.6) um 2.8 um from the lower-right corner's steps, which mirror
those of the lower-left.

3.2 The whole die
-----------------

On the whole die the Passiv ring is closed, and the kit's sealring table
marks nothing on any part, in deep mode (``make r*_check_seal_ring``) and
in the flat mode of the sign-off's main rules (the ``--only drc`` run on
1.4 above). A break of 10 um in the Passiv ring makes the same whole-die
run mark all 24 EdgeSeal shapes of the ring.

4 The check
===========

``make seal_ring`` (``scripts/seal_ring/``), run on each part by ``make
r14_checks``, ``r22_checks`` and ``r32_checks`` and so by ``make
signoff``, prints:

- ``SEAL RING PASS`` when the kit's sealring table on the whole die writes
  its 13 rules, Seal.n among them, with no marker;
- ``SEAL RING CUTS PASS`` when each of the four 150 um corner cuts of the
  die has the Seal.n markers of the same cut of the kit's seal ring alone.

Its bad cases (``make seal_ring_bad``) must print:

- ``SEAL RING FAIL: gap: ... Seal.n 24`` for the die with 10 um of its
  south Passiv ring removed, from 1000 to 1010 um;
- ``SEAL RING CUTS FAIL: shifted`` for the die's cuts held to the ring's
  cuts of the next corner;
- ``SEAL RING FAIL: cannot check, no report`` for a report that is not
  there;
- ``SEAL RING FAIL: cannot check, ... has no Seal.n rule`` for the report
  of the kit's passiv table alone on a cut.

All four failed as written on 1.4. The bad cases were not run on 2.2 and
3.2, whose check passed. ``make seal_ring_decks`` (section 3.1) is a
record with no verdict and is not among the checks.

4.1 Release build
-----------------

From a clean checkout of ``b3b4712`` with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record`` ended with exit status 0 in 3,205 s:
``SIGNOFF PASS ixworth_seq_r14: 30 passed``, ``SIGNOFF PASS
ixworth_seq_r22: 30 passed``, ``SIGNOFF PASS ixworth_seq_r32: 29
passed``, and every project check of the three parts passed, with SEAL
RING PASS and SEAL RING CUTS PASS on each. Its final DEFs carry the sums
of section 3.

``.ci/run``, run with an empty environment but PATH and with HOME set to a
folder that does not exist, in a clean clone of ``19262f1``, passed 28 of
28 targets in 453 s; CI does not run the seal ring check, which needs the
finished dies.

5 Result
========

The kit's rule Seal.n holds on the whole GDS of releases 1.4, 2.2 and 3.2,
and no layout was changed. It cannot hold on an area cut out of a die,
whose Passiv ring the cut breaks: a corner cut of the kit's seal ring
alone carries the same markers. A check of the kit's rules on part of the
GDS has to leave Seal.n and the rules judged over the whole layout to a run
on the whole die (integration notes, section 15).
