.. ===========================================================================
.. eco_1_2.rst    the release 1.2 metal-only ECO on the routed 1.1 die
.. ===========================================================================

==========================
Release 1.2 metal-only ECO
==========================

1 Change and start
==================

Release 1.2 makes ``CONTROL[16]`` ``fail_on_error``, which lets a group's
error park raise the fail pin (interface specification, sections 3.7, 4.4,
7.4 and 9.2), as a metal-only ECO on the spare cells of the routed 1.1 die:
no cell is added, removed, resized or moved, fill cells included. ``make
eco12`` rebuilt the 1.0 and 1.1 dies and compared the 1.1 DEF with the
release's full sum before any 1.2 stage ran::

  ECO START PASS: build/ixworth_seq/final.def is the release 1.0 layout (sha256 1993ab2ad9d8e1342cca0ff41f169f6d3d416b6054cf213cec1582d36c97c4f2)
  ECO 1.2 START PASS: build/ixworth_seq_eco/final.def is the release 1.1 layout (sha256 a3c6023c745c329487159569215687c7ddfc0fb0c32a9636d5c9f45dda1ff0a6)

The figures of this record come from the release build (commit
``a2cef74``, ``runs/release_1_2.rst``, final DEF sha256 ``92f16df3035a``,
which the build of commit ``a2cef74`` gave too), unless a line names
another run. Section 6 gives the two earlier builds, which the review of
the change (design review, section 4) sent back.

2 Spares used
=============

The patched RTL's netlist (17,662 cells, 4,866 registers) puts
``fail_on_error`` on the clock gate of ``fail_mask`` (``clockgate$_23``
there), with its data from ``data_q[16]``. The change is mapped by hand
(``eco/metal_settings.tcl``) onto the spare clusters of 1.1 next to the
logic that each part joins; no tool wrote it. Each group's error term,
and the read-back of bit 16, is two NAND2 gates and the inverter of one
cluster::

  B_N of eco_fail_unmasked_g = NAND2(NAND2(error_g, fail_on_error), INV(any_fail_g))
                             = any_fail_g | (error_g & fail_on_error)
  D of read_data[16]         = NAND2(NAND2(control_read, fail_on_error), INV(1.1 data))

+------------------------+------------------+------------------+---------------------------------------+
| Spare                  | Cell             | Place (um)       | Function                              |
+========================+==================+==================+=======================================+
| spare_3_4_1_nand2_0,   | sg13g2_nand2_1,  | (1314.2, 1661.3) | error term of group 0                 |
| nand2_1, inv_0         | nand2_1, inv_1   | and next to it   |                                       |
+------------------------+------------------+------------------+---------------------------------------+
| spare_3_3_0_nand2_0,   | sg13g2_nand2_1,  | (1433.8, 1389.2) | error term of group 1                 |
| nand2_1, inv_0         | nand2_1, inv_1   | and next to it   |                                       |
+------------------------+------------------+------------------+---------------------------------------+
| spare_4_4_0_nand2_0,   | sg13g2_nand2_1,  | (1696.3, 1627.3) | error term of group 2                 |
| nand2_1, inv_0         | nand2_1, inv_1   | and next to it   |                                       |
+------------------------+------------------+------------------+---------------------------------------+
| spare_4_3_0_nand2_0,   | sg13g2_nand2_1,  | (1720.3, 1381.6) | error term of group 3                 |
| nand2_1, inv_0         | nand2_1, inv_1   | and next to it   |                                       |
+------------------------+------------------+------------------+---------------------------------------+
| spare_4_3_1_nand2_0,   | sg13g2_nand2_1,  | (1580.6, 1381.6) | CONTROL read-back into                |
| nand2_1, inv_0         | nand2_1, inv_1   | and next to it   | ``read_data[16]``                     |
+------------------------+------------------+------------------+---------------------------------------+
| spare_3_3_0_flop_0     | sg13g2_sdfrbpq_1 | (1442.6, 1377.8) | the ``fail_on_error`` register        |
+------------------------+------------------+------------------+---------------------------------------+
| spare_4_5_0_buf_0      | sg13g2_buf_1     | (1640.2, 1907.0) | write data bit 16 from ``data_q[16]`` |
|                        |                  |                  | to the register                       |
+------------------------+------------------+------------------+---------------------------------------+

Every inverter is its cluster's INV, and both inputs of each NAND2 used are
wired. The flop's pins, from ``build/ixworth_seq_eco12/reports/metal_edit.txt``::

  CLK      clknet_0__00537_, a leaf of clockgate$_22, 8 sinks with it, its buffer 69.1 um away
  D        eco12_fail_on_error_d, from spare_4_5_0_buf_0
  RESET_B  net11438, 8 loads with it
  SCE      net571, 5 loads with it
  scan     chain 1, after u_core.u_spi.u_regs.fail_mask[0]$_DFFE_PP0P_ (the same leaf), before u_core.u_spi.u_regs.cfg_timeset[384]$_DFFE_PP0P_, 316.4 um of scan wire

``net11438`` is the reset net of the four ``fail_mask`` flops, and the leaf
and the reset net each reach the kit's fanout limit of 8 with the new flop.
The chains hold 608 flops, with chains 1 and 2 at 609; the stage writes its
own chain report (``reports/scan_chains.txt``), and ``make scan_shift``
passed through all eight (section 5).

The edit cut 32 tie connections from 12 tie nets (``spare_C_R_K_low_N``):
each used input of the five NAND2 clusters (5 inputs each, on ``low_0``
and ``low_6``), the flop's CLK, D, RESET_B, SCE and SCD on
``spare_3_3_0_low_12`` and the buffer's A on ``spare_4_5_0_low_12``. Each of
those tie nets keeps at least one unused spare input, so no tie cell is
left without a load. The marks of the 17 used spares and the 12 tie nets
were cleared for the edit and the route, and the splice stage set all 520
marks of 1.1 again.

3 Nets rerouted
===============

The edit changed the pins of 44 nets, and only those were routed: 17 new
nets (the 15 outputs of the spares, ``eco12_fail_on_error_d`` and
``fail_on_error``) and 27 whose pins changed: the 12 tie nets, the four
``error`` and four ``any_fail`` flags, the CONTROL read decode
``eco_control_read_and_1_0_out``, the 1.1 data of ``read_data[16]``
(``_11398_``), ``data_q[16]``, the clock leaf ``clknet_0__00537_``, the reset
``net11438``, the scan enable ``net571`` and the chain link from
``fail_mask[0]``. The route stage read the edit's DEF into a session
of its own and held the 26,284 other routed nets as special wires::

  metal route: 26284 nets held, 44 routed
  metal route: no gcell edge over its adjusted capacity
  metal route: no router marker left

No unchanged net was freed or moved: every pin of the changed nets found
access with every other 1.1 wire in place, and the sign-off frozen check
counts 44 nets rerouted, the 44 above (section 4). The changed nets
were routed whole, so the 1.1 loads of a net that gained a pin see new
wire: the seven 1.1 sinks of the clock leaf clock 18 ps later at the slow
corner and 8 ps at the fast one, with 0.118 ns of slew for 0.095 ns, and
their worst hold at the fast corner is 0.163 ns (0.172 on 1.1). Those
figures, and the ones below that name the review, come from the review's
third reading (design review, section 4), which timed both dies one corner
a session on their extracted layouts. Its other findings on the changed
nets are W3, W5, W8 and W9 there.

4 Figures before and after
==========================

The following table compares the release 1.1 build (``runs/release_1_1.rst``)
with the 1.2 die. The 1.2 figures are those of the release run
(``runs/release_1_2.rst``).

+-------------------------------------+---------------------+---------------------+
| Figure                              | 1.1                 | 1.2                 |
+=====================================+=====================+=====================+
| setup slack, slow, func and bist    | +1.132 ns           | +1.132 ns           |
+-------------------------------------+---------------------+---------------------+
| hold slack, fast                    | +0.119 ns           | +0.119 ns           |
+-------------------------------------+---------------------+---------------------+
| setup slack, scan shift, slow       | +11.386 ns          | +11.385 ns          |
+-------------------------------------+---------------------+---------------------+
| capture setup, hold slow and fast   | +1.138, +0.357,     | +1.138, +0.357,     |
|                                     | +0.118 ns           | +0.118 ns           |
+-------------------------------------+---------------------+---------------------+
| clock insertion and skew            | 2.402 ns, 0.333 ns  | 2.407 ns, 0.334 ns  |
+-------------------------------------+---------------------+---------------------+
| worst clock pin slew, typical       | 70.4 ps             | 78.4 ps             |
+-------------------------------------+---------------------+---------------------+
| fail flop D, setup slow, hold fast  | +8.695, +0.328 ns   | +7.659, +0.390 ns   |
| (review)                            |                     |                     |
+-------------------------------------+---------------------+---------------------+
| read_data[16] D, setup slow, hold   | +3.996, +0.193 ns   | +3.721, +0.274 ns   |
| fast (review)                       |                     |                     |
+-------------------------------------+---------------------+---------------------+
| new flop: D hold, scan input hold   |                     | +0.349, +0.285 ns   |
| in shift, fast (review)             |                     |                     |
+-------------------------------------+---------------------+---------------------+
| placed cells, cell area             | 26,191, 0.518 mm2   | 26,191, 0.518 mm2   |
+-------------------------------------+---------------------+---------------------+
| sign-off power, full load           | 167.37 mW           | 167.38 mW           |
+-------------------------------------+---------------------+---------------------+
| project power, full, one, idle      | 183.0, 59.0,        | 183.0, 59.0,        |
|                                     | 17.5 mW             | 17.5 mW             |
+-------------------------------------+---------------------+---------------------+
| power ratios, idle and one group    | 11.6 %, 34.1 %      | 11.7 %, 34.1 %      |
+-------------------------------------+---------------------+---------------------+
| IR drop at full load, VDD and VSS   | 0.235 %, 0.233 %    | 0.235 %, 0.233 %    |
+-------------------------------------+---------------------+---------------------+
| IR drop at 1.25 times full load     | 0.545 %, 0.543 %    | 0.545 %, 0.543 %    |
+-------------------------------------+---------------------+---------------------+
| gating share                        | 91.7 % of 4,901     | 91.7 % of 4,901     |
+-------------------------------------+---------------------+---------------------+
| DRC, LVS                            | 0, clean            | 0, clean            |
+-------------------------------------+---------------------+---------------------+
| Activ and GatPoly density           | 37.40 %, 17.10 %    | 37.40 %, 17.10 %    |
+-------------------------------------+---------------------+---------------------+

The whole-die slack figures are the sign-off slack check's, which times
every path at each corner on its own. The idle power ratio rose by a tenth
of a point: the new flop takes the CONTROL leaf's clock, which the idle
workload keeps running (2.039 against 2.037 mW of 17.49). Clock insertion
and skew are the project's clock check's; its latest sink is still
``fail_mask[3]``, on the other CONTROL leaf. The gating share counts the new
flop as gated, behind the CONTROL clock gate, and the 35 spare flops left
as ungated.

The frozen check of the release run (``build/signoff/eco12``)::

  PASS  frozen       7 of 7 items passed, 261 s
        pass base_layers: 0 changes
        pass placement: 0 changes
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
        pass clock_tree: 0 changes
        pass listed: 0 frozen.except names that match no change
        note: clock_tree: frozen.except allows 1 changes

with ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` each 0 (goals, at most 0) and ``nets_rerouted`` 44. The
except list names only ``spare_3_3_0_flop_0``, the one change that the
check reported without it (a run on the build of ``ed5f4b1``, whose list
still named the first build's flop: ``spare_3_3_0_flop_0 (was on
spare_3_3_0_tie_12.L_LO, is on clkbuf_0__00537_.X)``). The equiv check of
the same run::

  PASS  equiv        6 of 6 items passed, 178 s

proved the final netlist equal to the 1.2 RTL's (``build/ixworth_seq_eco12/synth.v``),
4,872 registers' next states among its items, with ``scan_en`` and
``test_mode`` at 0; the spare flop is matched to ``fail_on_error`` by its
output net's name.

5 Checks
========

The whole sign-off run of the release build ended::

  SIGNOFF PASS ixworth_seq_eco12: 30 passed; not applicable: rebuilt, levels, faults, record

with ``test=fail_pin`` (``test=fail_mask`` and then ``test=fail_on_error``)
passing in the bench on the RTL and in gatesim on the 1.2 RTL's netlist and
the final netlist, each from four start states (24 of 24 items), coverage
99.06 % of lines and 98.02 % of branches, and 28 of 30 and 20 of 20
mutants, the two survivors those of 1.0. Every project check passed on the
1.2 die: the clock tree (2.407 ns, 0.334 ns), capture timing, the scan
shift through all eight chains (``SCAN SHIFT PASS: 8 chains, 4866 flops``),
the power ratio and reports, the reset check on the 1.2 RTL and the final
netlist, the timing reports, the views, the gating share and
``test=bist_fault`` on the final netlist (``runs/release_1_2.rst``).

``make eco12_bench`` passed all fourteen runs on the 1.2 RTL, the twelve of
1.1 with ``fail_on_error`` clear, ``test=fail_on_error`` alone and
``test=fail_pin``, and ``make eco12_bench_bad`` saw ``test=fail_on_error``
fail on the 1.1 RTL and on an error term one cycle late (``BENCH FAIL fail
pin 0 at edge 28271 = p+1, expected 1``), both in a checkout of commit
``83a8325`` (50 s together). ``make eco12_route_bad`` saw the route stage's overflow
check stop on the edit's DEF with nine tenths of the tracks cut (2 gcell
edges).

The kit's extra DRC rules ran on the 1.2 die's GDS in a drc run of their
own (``make drc_extra_eco12``, on the build of ``a2cef74``, GDS sha256
``6031a1625961`` streamed from the final DEF of sha256 ``92f16df3035a``,
which the release build reproduced)::

  PASS  drc          3 of 3 items passed, 3045 s
        deck: ran 863 KLayout rules, density

with only the 981 Pad.fR notes inside the bond pads' black boxes, as on the
1.0 and 1.1 dies.

6 First build and review
========================

The first 1.2 build (commit ``501359e``) put the register in
``spare_4_4_1_flop_0``, 261 um from the buffer of the leaf
``clknet_0__00538_``. Its whole sign-off run (``build/signoff/eco12`` of
that build) ended ``SIGNOFF FAIL ixworth_seq_eco12 (not signed off): 29
passed; failed: design``, since the 1.2 design description then held 13
bench runs and the command allows twelve: ``test=fail_pin`` now runs
``test=fail_mask`` and then ``test=fail_on_error`` in one run. The review
of that build (design review, section 4) found the leaf's whole wire
routed anew to the far flop: the seven 1.1 sinks clocked 60 ps later with
0.171 ns of slew, the flop was the die's latest sink (insertion 2.466 ns,
skew 0.395 ns against 2.402 and 0.333 on 1.1) and the worst clock pin slew
rose to 115.5 ps. The edit now takes the flop nearest the leaf buffers and
the leaf whose buffer is nearest it, and brings the write data through a
spare buffer (commit ``ed5f4b1``). The review's second reading of that
build found the new flop's scan input with 0.125 ns of hold at the fast
corner in shift mode, 6 ps above the die's worst, since it followed
``soft_step_q[3][0]`` on another gated branch; the edit now links it after
a flop of its own leaf (commit ``a2cef74``), which gave the release layout
and the figures above.

7 Not checked
=============

- The kit's extra DRC rules ran apart from the whole sign-off (section 5).
- ``test=fail_on_error`` checks the pin to the edge in zero-delay
  simulation only, on the RTL and, inside ``test=fail_pin``, on both
  netlists from four start states; no run with cell delays was made.
- The test parks groups with errors after a ``RPT`` line only: an error in a
  delay slot, on a jump target, after a match-wait or on a repeated line is
  not run. A ``fail_on_error`` write in the cycle of a start is not run, and
  the interface's table gives no row for it. Writes whose spi_sck edge falls
  too close to a clk edge for the request's synchronizer are not run, as for
  ``test=fail_mask``. The pin is not sampled while ``rst_n`` is low.
- Within ``test=fail_pin``, the ``fail_on_error`` part follows a chip reset
  rather than a fresh start: the memories keep what the ``fail_mask`` part
  wrote, and the status of the first frame after that reset is not
  checked; ``test=fail_on_error`` alone (``make eco12_bench``) checks both.
- Both bad cases of ``make eco12_bench_bad`` stop at the same first check,
  so their messages do not tell them apart.
- No crosstalk delay analysis was run; the coupling of the new wires onto
  unchanged nets is read from the extracted capacitance only (design
  review, W8 and W9).
- ``tests/cases/fail_mask_one_cycle_late.patch`` applies to the 1.1 sources
  only, and ``make eco_bench_bad`` runs it there.
