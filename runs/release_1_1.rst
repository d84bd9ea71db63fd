.. ===========================================================================
.. release_1_1.rst    the release 1.1 runs
.. ===========================================================================

=====================
Release 1.1 runs
=====================

1 Build and whole sign-off
==========================

Release 1.1 is commit ``04ccf44``. A clean clone of it, with ``build/`` a
link to an empty folder, ran::

  make signoff SIGNOFF_FLAGS=--record

which rebuilt the 1.0 die from its RTL to the filled GDS, checked its DEF
against the release's sum, built the ECO of release 1.1 on it to the
filled GDS and its picture, ran the whole sign-off of the ECO
configuration (``signoff run signoff/ixworth_seq_eco.toml --record``, into
``build/signoff/eco``), then every project check on the ECO die with its
timing and power reports and views, and ended with exit status 0 after
2,662 s. The 1.0 stages took 88 s and its GDS 217 s (fill 203 s); the
ECO's stages took 18 s (synthesis 3, edit 1, route 10, finish 4) and its
GDS 209 s (fill 199 s). The router ran on 8 threads; the sign-off command
chose its own share of the 15 cores. The clone stood outside the
repository's usual parent folder, so the run found no lock to compare and
gave the lock check as not applicable; the release run of section 2 ran
it.

The start check and the sign-off run's last line::

  ECO START PASS: build/ixworth_seq/final.def is the release 1.0 layout (sha256 1993ab2ad9d8e1342cca0ff41f169f6d3d416b6054cf213cec1582d36c97c4f2)
  SIGNOFF PASS ixworth_seq_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ECO's final DEF had sha256 ``a3c6023c745c``, as in the build of
``runs/eco_1_1.rst``. ``runs/signoff.csv`` was written by that run, which
kept the 1.0 rows and added 17 for ``ixworth_seq_eco``, and was committed
as it stands (commit ``112c000``). The project checks' last lines, in the
order that the target runs them::

  CLOCK TREE PASS: insertion 3.5 ns and skew 0.6 ns met
  CAPTURE TIMING PASS: setup at the slow corner and hold at the slow and fast corners met
  SCAN SHIFT PASS: 8 chains, 4865 flops, 673 pattern bits each
  POWER RATIO PASS: idle 11.6% (limit 15%), one group 34.1% (limit 40%)
  POWER REPORTS PASS
  RESET CHECK PASS: 36 output pins known at every sample from cycle 1 to 64 after reset (128 samples)
  RESET CHECK PASS: 36 output pins known at every sample from cycle 1 to 64 after reset (128 samples)
  TIMING REPORTS PASS: modes func bist capture shift at corners slow typ fast, no negative slack
  VIEWS PASS: 12 views in build/ixworth_seq_eco/views
  GATING SHARE PASS: 91.7% of 4901 flops are gated, the target is at least 90%
  BENCH PASS

The two reset check lines are the patched RTL's and the ECO die's final
netlist; the last line is ``test=bist_fault`` on that netlist.

The main figures of the run are listed in the following table.

+--------------------------------------+-----------------------------------+
| Figure                               | Release build                     |
+======================================+===================================+
| setup slack, slow, func and bist     | +1.132 ns                         |
+--------------------------------------+-----------------------------------+
| hold slack, fast                     | +0.119 ns                         |
+--------------------------------------+-----------------------------------+
| setup slack, shift, slow             | +11.386 ns                        |
+--------------------------------------+-----------------------------------+
| capture setup, hold slow and fast    | +1.138, +0.357, +0.118 ns         |
+--------------------------------------+-----------------------------------+
| clock insertion and skew             | 2.402 ns, 0.333 ns                |
+--------------------------------------+-----------------------------------+
| cells added, removed, resized, moved | 421, 0, 0, 0                      |
+--------------------------------------+-----------------------------------+
| nets rerouted                        | 280                               |
+--------------------------------------+-----------------------------------+
| placed cells, cell area              | 26,191, 0.518 mm2                 |
+--------------------------------------+-----------------------------------+
| sign-off power                       | 167.37 mW                         |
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

On the same build, a clean clone of commit ``112c000``, which adds only
the record, with its ``build/`` linked to that build folder, then ran::

  signoff run signoff/ixworth_seq_eco.toml --release -j 8 --out build/signoff/release

which applies the release bars and compares the figures with the record.
It ended with exit status 0 after 1,920 s, the lock and record checks
among its passes::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 210 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ixworth_seq_eco: 31 passed; not applicable: rebuilt, levels, faults

3 Continuous integration
========================

``.ci/run`` with an empty ``HOME`` passed in a clean clone of commit
``fe6f3db``, whose checks the later commits do not touch::

  11 passed, 0 failed

in 514 s. The two new targets against 1.0 are ``signoff_function_eco``
(the sign-off command's lock, design, bench, coverage and mutant checks on
the patched sources) and ``eco_bench`` with ``eco_bench_bad``.

4 Not run
=========

The kit's extra DRC rules are left out of the whole and release runs, as
for 1.0, and ran apart on the ECO die (``runs/eco_1_1.rst``, section 5).
The ECO adds no check that CI runs on its layout; ``make signoff`` builds
and checks it.
