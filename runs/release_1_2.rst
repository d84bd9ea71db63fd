.. ===========================================================================
.. release_1_2.rst    the release 1.2 runs
.. ===========================================================================

=====================
Release 1.2 runs
=====================

1 Build and whole sign-off
==========================

Release 1.2 is commit ``a2cef74``. A clean clone of it under the
repository's usual parent folder, with ``build/`` a link to an empty
folder, ran::

  make signoff SIGNOFF_FLAGS=--record

which rebuilt the 1.0 die from its RTL to the filled GDS and the 1.1 ECO
on it to its final database, checked both DEFs against their releases'
sums, built the metal-only ECO of release 1.2 on the 1.1 die to the filled
GDS and its picture, ran the whole sign-off of the 1.2 configuration
(``signoff run signoff/ixworth_seq_eco12.toml --record``, into
``build/signoff/eco12``), then every project check on the 1.2 die with its
timing and power reports and views, and ended with exit status 0 after
2,592 s. The 1.0 stages took 79 s and its GDS 205 s (fill 194 s); the 1.1
stages 13 s; the 1.2 stages 9 s (edit 1, route 3, splice 1, finish 4) and
its GDS 173 s (fill 164 s); each patched RTL's synthesis 3 to 4 s. The
router ran on 8 threads; the sign-off command chose its own share of the
15 cores.

The start checks and the sign-off run's last line::

  ECO START PASS: build/ixworth_seq/final.def is the release 1.0 layout (sha256 1993ab2ad9d8e1342cca0ff41f169f6d3d416b6054cf213cec1582d36c97c4f2)
  ECO 1.2 START PASS: build/ixworth_seq_eco/final.def is the release 1.1 layout (sha256 a3c6023c745c329487159569215687c7ddfc0fb0c32a9636d5c9f45dda1ff0a6)
  SIGNOFF PASS ixworth_seq_eco12: 30 passed; not applicable: rebuilt, levels, faults, record

The 1.2 final DEF had sha256 ``92f16df3035a``, as in the build of commit
``a2cef74`` in ``runs/eco_1_2.rst``; the streamed and filled GDS had
``81734ba611b2``. ``runs/signoff.csv`` was written by that run, which kept
the 1.0 and 1.1 rows and added 17 for ``ixworth_seq_eco12``, and was
committed as it stands (commit ``83a8325``). The project checks' last
lines, in the order that the target runs them::

  CLOCK TREE PASS: insertion 3.5 ns and skew 0.6 ns met
  CAPTURE TIMING PASS: setup at the slow corner and hold at the slow and fast corners met
  SCAN SHIFT PASS: 8 chains, 4866 flops, 673 pattern bits each
  POWER RATIO PASS: idle 11.7% (limit 15%), one group 34.1% (limit 40%)
  POWER REPORTS PASS
  RESET CHECK PASS: 36 output pins known at every sample from cycle 1 to 64 after reset (128 samples)
  RESET CHECK PASS: 36 output pins known at every sample from cycle 1 to 64 after reset (128 samples)
  TIMING REPORTS PASS: modes func bist capture shift at corners slow typ fast, no negative slack
  VIEWS PASS: 12 views in build/ixworth_seq_eco12/views
  GATING SHARE PASS: 91.7% of 4901 flops are gated, the target is at least 90%
  BENCH PASS

The two reset check lines are the 1.2 patched RTL's and the 1.2 die's
final netlist; the last line is ``test=bist_fault`` on that netlist.

The main figures of the run are listed in the following table.

+--------------------------------------+-----------------------------------+
| Figure                               | Release build                     |
+======================================+===================================+
| setup slack, slow, func and bist     | +1.132 ns                         |
+--------------------------------------+-----------------------------------+
| hold slack, fast                     | +0.119 ns                         |
+--------------------------------------+-----------------------------------+
| setup slack, shift, slow             | +11.385 ns                        |
+--------------------------------------+-----------------------------------+
| capture setup, hold slow and fast    | +1.138, +0.357, +0.118 ns         |
+--------------------------------------+-----------------------------------+
| clock insertion and skew             | 2.407 ns, 0.334 ns                |
+--------------------------------------+-----------------------------------+
| cells added, removed, resized, moved | 0, 0, 0, 0                        |
+--------------------------------------+-----------------------------------+
| nets rerouted                        | 44                                |
+--------------------------------------+-----------------------------------+
| placed cells, cell area              | 26,191, 0.518 mm2                 |
+--------------------------------------+-----------------------------------+
| sign-off power                       | 167.38 mW                         |
+--------------------------------------+-----------------------------------+
| project power, full, one, idle       | 183.0, 59.0, 17.5 mW              |
+--------------------------------------+-----------------------------------+
| IR drop, full load and 1.25 times    | 0.235 % and 0.233 %; 0.545 % and  |
| (VDD and VSS)                        | 0.543 %                           |
+--------------------------------------+-----------------------------------+
| Activ and GatPoly density            | 37.40 %, 17.10 %                  |
+--------------------------------------+-----------------------------------+
| DRC, LVS                             | 0 (591 rules), 25 of 25 items     |
+--------------------------------------+-----------------------------------+
| coverage, lines and branches         | 99.06 %, 98.02 %                  |
+--------------------------------------+-----------------------------------+
| mutants, all and control             | 28 of 30, 20 of 20                |
+--------------------------------------+-----------------------------------+
| bench, gatesim                       | 12 runs; 24 items (12 tests on    |
|                                      | both netlists, four start states) |
+--------------------------------------+-----------------------------------+

2 Release run
=============

On the same build, a clean clone of commit ``83a8325``, which adds only
the record and the picture of the release build, under the repository's
usual parent folder and with its ``build/`` linked to that build folder,
then ran::

  signoff run signoff/ixworth_seq_eco12.toml --release -j 8 --out build/signoff/release

which applies the release bars and compares the figures with the record.
It ended with exit status 0 after 1,825 s (30 min 25 s), the lock and record checks
among its passes::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 221 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ixworth_seq_eco12: 31 passed; not applicable: rebuilt, levels, faults

3 Continuous integration
========================

``.ci/run`` with an empty ``HOME`` passed in a clean clone of commit
``9eaca86``, which first held this record, and whose checks the later
commits do not touch::

  14 passed, 0 failed

in 576 s. The three new targets against 1.1 are ``signoff_function_eco12``
(the sign-off command's lock, design, bench, coverage and mutant checks on
the 1.2 sources) and ``eco12_bench`` with ``eco12_bench_bad``. A first
clone of the same commit failed 13 of 14 targets, since a run that had
been stopped still wrote into the folder of its clone, which had been laid
anew under the same name; that result is not the checks'.

4 Not run
=========

The kit's extra DRC rules are left out of the whole and release runs, as
for 1.0 and 1.1, and ran apart on the 1.2 die (``runs/eco_1_2.rst``,
section 5). The 1.1 GDS is not streamed by ``make signoff`` any more,
since the 1.2 stages start from the 1.1 database; ``make signoff_1_1``
streams it.
