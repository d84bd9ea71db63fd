.. ===========================================================================
.. release_2_0.rst    the release 2.0 runs
.. ===========================================================================

=====================
Release 2.0 runs
=====================

1 Build and whole sign-off
==========================

Release 2.0 is commit ``e9cf43a``. A clean clone of it under the
repository's usual parent folder, with ``build/`` a link to an empty
folder, ran::

  make signoff SIGNOFF_FLAGS=--record

which laid out the 87.5 MHz chain (the 1.0 die, the 1.1 ECO on it and the
1.2 metal-only ECO on that, each checked against its release's DEF sum)
and the 100 MHz die side by side, then ran the whole sign-off of the 1.2
configuration into ``build/signoff/eco12`` and every project check on the
1.2 die, then the whole sign-off of ``signoff/ixworth_seq_100.toml`` into
``build/signoff/grade_100`` and every project check on the 100 MHz die,
and ended with exit status 0 after 4,437 s. The 100 MHz stages took 112 s
(the tree stage 61 s, with the SRAM clock lead and the scan-in hold cells)
and its GDS 167 s (fill 157 s); the 1.0 stages took 75 s, the 1.1 stages
13 s and the 1.2 stages 7 s, each chain with its GDS fill of about 170 s.
The router ran on 8 threads in each stage.

The start checks and the two sign-off runs' last lines::

  ECO START PASS: build/ixworth_seq/final.def is the release 1.0 layout (sha256 1993ab2ad9d8e1342cca0ff41f169f6d3d416b6054cf213cec1582d36c97c4f2)
  ECO 1.2 START PASS: build/ixworth_seq_eco/final.def is the release 1.1 layout (sha256 a3c6023c745c329487159569215687c7ddfc0fb0c32a9636d5c9f45dda1ff0a6)
  SIGNOFF PASS ixworth_seq_eco12: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS ixworth_seq_100: 30 passed; not applicable: rebuilt, levels, faults, record

The 1.2 final DEF had sha256 ``92f16df3035a``, as released. The 100 MHz
final DEF had ``8455ed28b4b7``, the layout that commit ``02758ac`` built
and that the README's section 1.1 gives, and its streamed and filled GDS
``04b7f8613afd``. ``runs/signoff.csv`` was written by that run, which
kept the earlier rows and added 17 for ``ixworth_seq_100``, and was
committed as it stands (commit ``d27493c``).

The 1.2 project checks passed with the figures of release 1.2 (idle 11.7
%, one group 34.1 %). The 100 MHz die's project checks ended, in the order
that ``make grade_100_checks`` runs them::

  CLOCK TREE PASS: insertion 3.5 ns and skew 0.6 ns met
  CAPTURE TIMING PASS: setup at the slow corner and hold at the slow and fast corners met
  SCAN SHIFT PASS: 8 chains, 4866 flops, 673 pattern bits each
  POWER RATIO PASS: idle 12.1% (limit 15%), one group 34.0% (limit 40%)
  POWER REPORTS PASS
  RESET CHECK PASS: 36 output pins known at every sample from cycle 1 to 64 after reset (128 samples)
  RESET CHECK PASS: 36 output pins known at every sample from cycle 1 to 64 after reset (128 samples)
  TIMING REPORTS PASS: modes func bist capture shift at corners slow typ fast, no negative slack
  VIEWS PASS: 12 views in build/ixworth_seq_100/views
  GATING SHARE PASS: 91.7% of 4901 flops are gated, the target is at least 90%
  BENCH PASS
  SCAN-IN PROOF PASS: 8 scan-in paths, each held off by scan_en

The two reset check lines are the 1.2 patched RTL's and the 100 MHz die's
final netlist; ``BENCH PASS`` is ``test=bist_fault`` on that netlist at
``+period_ns=10.0``.

2 Sign-off report of the 100 MHz die
====================================

The checks of the whole sign-off run of ``signoff/ixworth_seq_100.toml``,
as it printed them (notes and times left out)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  placement    3 of 3 items passed
  PASS  antenna      1 of 1 items passed
  PASS  grid         11 of 11 items passed
  PASS  bench        18 of 18 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   28 of 28 items passed
  PASS  crossings    16 of 16 items passed
  PASS  corners      15 of 15 items passed
  PASS  slack        63 of 63 items passed
  PASS  equiv        6 of 6 items passed
  PASS  constrained  26 of 26 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       33 of 33 items passed
  PASS  sdc          35 of 35 items passed
  PASS  macros       11 of 11 items passed
  PASS  frozen       3 of 3 items passed
  PASS  coverage     3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          25 of 25 items passed
  PASS  drc          3 of 3 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ixworth_seq_100: 30 passed; not applicable: rebuilt, levels, faults, record

The main figures of the run and the project checks are listed in the
following table.

+--------------------------------------+-----------------------------------+
| Figure                               | Release build                     |
+======================================+===================================+
| setup slack, slow, func and bist     | +0.141 ns (group 1's vector SRAM  |
|                                      | read into line_raw[59])           |
+--------------------------------------+-----------------------------------+
| hold slack, fast                     | +0.126 ns (read_data[43] into a   |
|                                      | scan lockup latch)                |
+--------------------------------------+-----------------------------------+
| setup slack, shift, slow             | +11.940 ns                        |
+--------------------------------------+-----------------------------------+
| capture setup, hold slow and fast    | +0.128, +0.365, +0.122 ns         |
+--------------------------------------+-----------------------------------+
| clock insertion and skew             | 2.485 ns, 0.544 ns                |
+--------------------------------------+-----------------------------------+
| vector SRAM clock lead X, slow and   | 0.459/0.197, 0.433/0.184,         |
| fast, groups 0 to 3                  | 0.442/0.187, 0.498/0.211 ns       |
+--------------------------------------+-----------------------------------+
| placed cells, cell area              | 25,889, 0.515 mm2                 |
+--------------------------------------+-----------------------------------+
| sign-off power, IR drop at full load | 192.05 mW, 0.272 % VDD            |
+--------------------------------------+-----------------------------------+
| idle and one-group ratios            | 12.1 %, 34.0 %                    |
+--------------------------------------+-----------------------------------+
| IR drop at 1.25 times full load      | 0.611 % VDD, 0.516 % VSS          |
+--------------------------------------+-----------------------------------+
| coverage, mutants                    | 99.07 % and 98.02 %; 28 of 30 and |
|                                      | 20 of 20                          |
+--------------------------------------+-----------------------------------+
| worst clock pin slew                 | 75.7 ps                           |
+--------------------------------------+-----------------------------------+

3 The kit's extra DRC rules
===========================

``make drc_extra_100`` ran the kit's extra rules in a drc run of their own
on the 100 MHz die that the working tree built from the same commit's
sources (final DEF ``8455ed28b4b7``, GDS ``82cdf193e9b8``)::

  PASS  drc          3 of 3 items passed, 1651 s

with 863 KLayout rules and density, no marker counted, and the 981 markers
where a bond pad meets its I/O cell left uncounted inside the pads as in
every run.

4 Release run
=============

A clean clone of ``d27493c``, which adds only the record to the release
commit, on the same build folder ran::

  signoff run signoff/ixworth_seq_100.toml --release -j 8 --out build/signoff/release_100

which ended with exit status 0 after 1,857 s::

  PASS  lock         3 of 3 items passed
  PASS  frozen       3 of 3 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS ixworth_seq_100: 31 passed; not applicable: rebuilt, levels, faults

Every figure of the run lay within 2 % of the recorded ones, and the lock,
the frozen outline, pins and pin order of the 1.0 layout and the goals
held.

5 Continuous integration
========================

``.ci/run`` with an empty HOME passed 18 of 18 targets (669 s) in a clean
clone of ``aa19ba8``, whose checks the later commits up to the release do
not touch: the function checks of every release and of the grade, the 1.0
and 100 MHz flows through global placement with their floorplan and
constraint checks, both equivalence proofs, the mutant proofs, both early
sign-off runs, the gating share, reset and probe runs, the 1.1 and 1.2
bench runs with their bad cases, and the grade's locked-bench case at 10.0
ns. A clean clone of ``0983563``, which completes these records, passed 18
of 18 in the same way (690 s).

6 Not run
=========

The extra DRC rules ran on the working tree's build of the same layout,
not on the clean clone's GDS, whose stream differs from run to run. The
release bars were applied to the 100 MHz configuration; the 1.2
configuration's release run is that of ``runs/release_1_2.rst``, whose
checks and files this release leaves as they were.
