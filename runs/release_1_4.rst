.. ===========================================================================
.. release_1_4.rst    the release runs of 1.4, 2.2 and 3.2
.. ===========================================================================

==================================
Release 1.4, 2.2 and 3.2 runs
==================================

1 Build and whole sign-off
==========================

Releases 1.4, 2.2 and 3.2 were built from commit ``a6bbaad``. A clean clone
of it under the repository's usual parent folder, with ``build/`` a link to
an empty folder, ran::

  make signoff SIGNOFF_FLAGS=--record

which laid out the 1.0 die (whose outline, pins and pin order the two
3016 um dies keep), made the three parts' patched sources, laid out the
three parts side by side with their supply straps, and then ran the whole
sign-off runs of ``signoff/ixworth_seq_r14.toml``, ``ixworth_seq_r22.toml``
and ``ixworth_seq_r32.toml`` side by side on five cores each, each followed
by every project check of its die, one check after another. It ended with
exit status 0 after 2,715 s. The layout stages of each part took under
three minutes, the fill of each GDS about two; the longest checks of the
sign-off runs were mutants (2,182 s, 2,105 s and 2,112 s) and rtl (1,861 s,
1,894 s and 1,186 s).

The start lines of the strap stages and the three sign-off runs' last
lines::

  STRAPS 1.4 START: build/ixworth_seq_r14/final.def laid out by this build (sha256 ccd5c4a52de7cf1b39993c30df781840ca0e933fc4eb65fb9c2d44834aa6ebf6)
  STRAPS 2.2 START: build/ixworth_seq_r22/final.def laid out by this build (sha256 7fe413c8f41a6acf0fdc8e0277ecb8a74261899238c244deb027bba44f947916)
  STRAPS 3.2 START: build/ixworth_seq_r32/final.def laid out by this build (sha256 987bc3eb852af3defa18236abe22f02f12a599c661e173760440b4a0fc7a7646)
  SIGNOFF PASS ixworth_seq_r22: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS ixworth_seq_r32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ixworth_seq_r14: 30 passed; not applicable: rebuilt, levels, faults, record

The 3.2 configuration has no frozen table, since the part keeps no earlier
layout's outline. The dies' files, by sha256 (the streamed GDS differs from
run to run; the DEF does not)::

  1.4  build/ixworth_seq_r14/straps/final.def  d98c6dbbdeaca738555dd672b9af2f0f3a943c75049aec80f04daeb7e99d2ace
  2.2  build/ixworth_seq_r22/straps/final.def  dbb8ab8b7f6224dd48d47e443e4cf98cdf6c36067ca4a6a7991b1a0436b21a6f
  3.2  build/ixworth_seq_r32/straps/final.def  473fd36c490ff505402d2dce3a5cdd38146a09bfafce755b3d501cd2f4bf2127
  1.4  build/ixworth_seq_r14/straps/final.gds  18481661fb4e793f695573d8cf3f0773559b0b0d37ec792e5863fdacd6fb61f7
  2.2  build/ixworth_seq_r22/straps/final.gds  075e4870e60da1c3e51915fe8a194683573fb6802560bf94b07849430ed7f752
  3.2  build/ixworth_seq_r32/straps/final.gds  555b6736142841c1fb34f034552f3ea1698feacfe40368987933208ca3dd2043
  1.0  build/ixworth_seq/final.def              1993ab2ad9d8e1342cca0ff41f169f6d3d416b6054cf213cec1582d36c97c4f2

The three final DEFs equal, byte for byte, those that the working checkout
built from the same sources and settings, on which the extra rules of
section 4 ran. ``runs/signoff.csv`` was written by this run, 17 rows for
each part, and commit ``8903ad4`` holds them.

2 Project checks
================

Each part's project checks (``make r14_checks``, ``r22_checks`` and
``r32_checks``) passed. Each check's line is listed once below with the
parts that gave it, where the three differ::

  CLOCK TREE PASS: insertion 3.5 ns and skew 0.6 ns met                       (1.4, 2.2, 3.2)
  CAPTURE TIMING PASS: setup at the slow corner and hold at the slow and fast corners met  (1.4, 2.2, 3.2)
  SCAN SHIFT PASS: 8 chains, 4870 flops, 673 pattern bits each                (1.4, 2.2)
  SCAN SHIFT PASS: 8 chains, 4831 flops, 668 pattern bits each                (3.2)
  POWER RATIO PASS: idle 11.8% (limit 15%), one group 34.1% (limit 40%)       (1.4)
  POWER RATIO PASS: idle 12.6% (limit 15%), one group 34.2% (limit 40%)       (2.2)
  POWER RATIO PASS: idle 10.8% (limit 15%), one group 33.2% (limit 40%)       (3.2)
  POWER REPORTS PASS                                                          (1.4, 2.2, 3.2)
  RESET CHECK PASS: 36 output pins known at every sample from cycle 1 to 64 after reset (128 samples)  (twice each)
  TIMING REPORTS PASS: modes func bist capture shift at corners slow typ fast, no negative slack  (1.4, 2.2, 3.2)
  PAD PATHS PASS: 48 channel pads, setup at slow and hold at fast met        (1.4, 2.2, 3.2)
  VIEWS PASS: 12 views in build/ixworth_seq_r14/straps/views                  (and r22, r32)
  SUPPLY SOURCES PASS: 10 sources, one at each of 10 core supply pads         (1.4, 2.2, 3.2)
  FILL COMPARE PASS: 4 layers equal, Activ 36.83 %, GatPoly 15.70 %           (1.4, 2.2)
  FILL COMPARE PASS: 4 layers equal, Activ 35.94 %, GatPoly 15.65 %           (3.2)
  GATING SHARE PASS: 91.6% of 4906 flops are gated, the target is at least 90%  (1.4, 2.2)
  GATING SHARE PASS: 91.6% of 4865 flops are gated, the target is at least 90%  (3.2)
  BENCH PASS                                                                  (1.4, 2.2, 3.2)
  SCAN-IN PROOF PASS: 8 scan-in paths, each held off by scan_en               (2.2, 3.2)

The two reset check lines of each die are its RTL and its final netlist;
``BENCH PASS`` is the bench's probe run on the die's final netlist. The
fill comparison holds each die's drawn and fill Activ and GatPoly to the
GDS of the same die before its straps.

3 Figures
=========

The README's section 1.4 gives the figures beside those of 1.3, 2.1 and
3.1. The lines behind the new ones are these. The sign-off slack check's
worst shift setup path of each part starts at scan_en::

  setup/shift/slow_1p08V_125C 15.929 ns (at least 0), scan_en to u_core.u_clk_rst.u_gate_shared.u_cell/SCE      (1.4)
  setup/shift/slow_1p08V_125C 15.341 ns (at least 0), scan_en to u_core.u_clk_rst.u_gate_shared.u_cell/SCE      (2.2)
  setup/shift/slow_1p08V_125C 16.32 ns (at least 0), scan_en to u_core.u_spi.u_regs.u_gate_regs.u_cell/SCE      (3.2)

The timing reports' port table in shift (``build/r14/timing_reports/
shift_slow.txt`` and ``shift_fast.txt``, and r22, r32) gives scan_en's
setup at the slow corner and hold at the fast one as +15.826 ns and
+0.543 ns (1.4), +15.305 ns and +0.653 ns (2.2), and +16.265 ns and
+0.423 ns (3.2). The sign-off ir check's worst points at full load::

  drop/VDD pass 0.21508 % (at most 1.6), 2.58 mV at u_core.u_group2.u_mem_vector.u_sram (2138.96, 2059)   (1.4)
  drop/VSS pass 0.22583 % (at most 1.6), 2.71 mV at u_core.u_group0.u_mem_vector.u_sram (877.04, 2335.65)  (1.4)
  drop/VDD pass 0.24633 % (at most 1.6), 2.96 mV at u_core.u_group2.u_mem_vector.u_sram (2138.96, 2059)   (2.2)
  drop/VSS pass 0.26433 % (at most 1.6), 3.17 mV at _17424_ (934.08, 1905.41)                              (2.2)
  drop/VDD pass 0.25767 % (at most 1.6), 3.09 mV at clkbuf_leaf_3__00444_ (1464.44, 1515.33)              (3.2)
  drop/VSS pass 0.23142 % (at most 1.6), 2.78 mV at hold9792 (712.385, 1610.5)                            (3.2)

The rtl check's proof rests on 20,000 random cycles for 1,083 of 16,428
compare points (1.4), 1,082 of 16,428 (2.2) and 1,044 of 16,303 (3.2),
with no difference in 64 runs each. Mutants: 28 of 30 and 20 of 20 on each
part.

4 Bad cases
===========

In the same clone, after the build, each check of this change that has a
bad case was run on it once:

- ``make relayout_bench_bad`` (about 4 minutes): both runs that carry the
  new tests failed on the RTL that each part replaces, with the 1.4
  bench::

    r14 test=secded_park fails on the replaced RTL: BENCH FAIL sec_park group 0: SEC_COUNT reads 0, expected 1, cycle 122103 (1395394.8 ns)
    r14 test=spi_busy_mask fails on the replaced RTL: BENCH FAIL start_mask pin m=a-2: groups 2 started, expected 1 2 or 2 3, cycle 112677 (1287668.3 ns)
    r22 test=secded_park fails on the replaced RTL: BENCH FAIL sec_park group 0: SEC_COUNT reads 0, expected 1, cycle 138601 (1386010.0 ns)
    r22 test=spi_busy_mask fails on the replaced RTL: BENCH FAIL start_mask pin m=a-2: groups 2 started, expected 1 2 or 2 3, cycle 128109 (1281090.0 ns)
    r32 test=secded_park fails on the replaced RTL: BENCH FAIL sec_park group 0: SEC_COUNT reads 0, expected 1, cycle 138601 (1386010.0 ns)
    r32 test=spi_busy_mask fails on the replaced RTL: BENCH FAIL start_mask pin m=a-2: groups 2 started, expected 1 2 or 2 3, cycle 140149 (1401490.0 ns)

- ``make r22_check_scan_in_proof_bad`` (20 s): with delay cells now
  counted as buffers, the proof still failed a gate in front of chain 5's
  SCE pin, chain 2's SCD moved onto its D net, and a missing chain
  report::

    SCAN-IN PROOF FAIL: (b) chain 5 SCE passes scan_in_bad_gate (sg13g2_and2_1)
    SCAN-IN PROOF FAIL: (a) 7 SCD pins behind the sample pads, not 8, (a) sample_g1[0] reaches no SCD pin, while chain 2 starts at u_core.u_sample_w.capture_q[4]$_DFF_PP0_
    SCAN-IN PROOF FAIL: cannot check, no file build/r22/scan_in_proof/bad/no_report.txt (CHAIN_REPORT)

The new shift constraints have no bad case of the project's own, since the
sign-off judges their timing; on the released dies they found the hold
shortfall that ``runs/relayout.rst`` gives. The strap start without a sum
(``STRAPS_SUM=new``) names the DEF it starts from and checks nothing; the
released strap stages keep their sum check and its bad case.

5 The kit's extra DRC rules
===========================

``make drc_extra_r14``, ``drc_extra_r22`` and ``drc_extra_r32`` ran the
kit's extra rules, each in a drc run of its own, on the dies that the
working checkout built from the release's sources, whose final DEFs are
those of section 1 byte for byte. Each ran 863 rules and density and left
0 markers, with the bond pads' Pad.fR markers inside the black boxes not
counted, as in every run::

  1.4  PASS  drc  3 of 3 items passed, 1340 s
  2.2  PASS  drc  3 of 3 items passed, 1271 s
  3.2  PASS  drc  3 of 3 items passed, 1022 s

6 Release runs
==============

In the same clone, after the build and with the rows that it recorded,
``signoff run signoff/NAME.toml --release -j 4 --out
build/signoff/release_NAME`` ran for the three parts side by side::

  SIGNOFF PASS ixworth_seq_r14: 31 passed; not applicable: rebuilt, levels, faults   (2,755 s)
  SIGNOFF PASS ixworth_seq_r22: 31 passed; not applicable: rebuilt, levels, faults   (2,705 s)
  SIGNOFF PASS ixworth_seq_r32: 30 passed; not applicable: frozen, rebuilt, levels, faults   (2,517 s)

Lock, goals and record passed in each, and frozen in 1.4 and 2.2.

7 CI
====

``.ci/run``, with an empty environment but for PATH and HOME set to a
folder that does not exist, in a clean clone of ``a6bbaad`` passed 28 of
28 targets of ``make test`` in 565 s, among them ``relayout_bench``,
``relayout_bench_bad`` and the flows of the three parts through global
placement with their floorplan and constraint checks.

8 Runs before the release build
===============================

The working checkout ran the three sign-offs once before the release
build, without ``--record``, so each failed the record check alone until
the rows existed. 1.4's first layout failed the electrical check on the
test_mode net's slew (2.947 ns against 2.507 ns), which the limit repair
of ``flow/constant_limits.tcl`` mends; 2.2's first layout passed the
sign-off but failed the project's clock tree check (skew 0.688 ns), which
the tree balanced to 0.2 ns mends; 3.2's project checks failed the scan-in
proof on the scan_en delay cells, which it now counts as buffers. The
layout runs and their reasons stand in ``runs/relayout.rst``.
