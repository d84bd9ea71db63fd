.. ===========================================================================
.. place_first_pass.rst    first placement of the full die
.. ===========================================================================

==============================
First placement of the die
==============================

1 Result
========

The full RTL, with the committed functional and BIST constraints, is placed
on the planned floorplan with its scan chains stitched and meets setup at the
slow corner with 0.901 ns to spare, against the first-pass goal of -0.57 ns.
Clocks are ideal, parasitics are estimated from placement, and both corners
carry 5 % derates. Its figures are given in the following table.

+-----------------------------------------+----------------+
| Figure                                  | Value          |
+=========================================+================+
| placed standard cells                   | 27,736         |
+-----------------------------------------+----------------+
| of them buffers and inverters           | 9,516          |
+-----------------------------------------+----------------+
| scan flops                              | 4,504          |
+-----------------------------------------+----------------+
| lockup latches                          | 36             |
+-----------------------------------------+----------------+
| clock gates (all from the RTL)          | 10             |
+-----------------------------------------+----------------+
| standard cell area                      | 0.487 mm2      |
+-----------------------------------------+----------------+
| utilization (cells and SRAMs over core) | 50.6 %         |
+-----------------------------------------+----------------+
| setup WNS and TNS, func, slow           | +0.901, 0 ns   |
+-----------------------------------------+----------------+
| setup WNS and TNS, bist, slow           | +0.901, 0 ns   |
+-----------------------------------------+----------------+
| hold WNS, fast, before the clock tree   | -0.181 ns      |
+-----------------------------------------+----------------+
| run time: synth, floorplan, global,     | 8, 2, 22, 3 s  |
| place                                   |                |
+-----------------------------------------+----------------+

The eight chains hold 563 flops each, with 3 to 6 lockup latches a chain
(``reports/scan_chains.txt``). The floorplan check passes on the placed DEF.

2 Worst paths
=============

The ten worst endpoints are SRAM reads into ``line_raw``, as listed in the
following table. Each has three cells in front of it, among them the hold
multiplexer that an inferred clock gate would replace, where the plan puts
no logic before this register (see ``synth_first_netlist.rst``).

+--------+-------+------+-------------------------------------------+
| Slack  | Depth | Wire | Endpoint                                  |
+========+=======+======+===========================================+
| 0.901  | 3     | 4 %  | ``u_group0.u_fetch.line_raw[11]``         |
+--------+-------+------+-------------------------------------------+
| 0.926  | 3     | 0 %  | ``u_group0.u_fetch.line_raw[13]``         |
+--------+-------+------+-------------------------------------------+
| 0.937  | 3     | 0 %  | ``u_group0.u_fetch.line_raw[16]``         |
+--------+-------+------+-------------------------------------------+
| 0.938  | 3     | 0 %  | ``u_group0.u_fetch.line_raw[12]``         |
+--------+-------+------+-------------------------------------------+
| 0.944  | 3     | 0 %  | ``u_group2.u_fetch.line_raw[61]``         |
+--------+-------+------+-------------------------------------------+
| 0.946  | 3     | 0 %  | ``u_group0.u_fetch.line_raw[17]``         |
+--------+-------+------+-------------------------------------------+
| 0.946  | 3     | 0 %  | ``u_group3.u_fetch.line_raw[53]``         |
+--------+-------+------+-------------------------------------------+
| 0.948  | 3     | 0 %  | ``u_group3.u_fetch.line_raw[51]``         |
+--------+-------+------+-------------------------------------------+
| 0.948  | 3     | 0 %  | ``u_group0.u_fetch.line_raw[0]``          |
+--------+-------+------+-------------------------------------------+
| 0.949  | 3     | 0 %  | ``u_group1.u_fetch.line_raw[9]``          |
+--------+-------+------+-------------------------------------------+

Each starts at the ``A_DOUT`` pin of the group's vector SRAM. The paths of
the known risks keep more margin: the next address from ``line_raw`` to
``A_ADDR`` has 2.94 ns and the drive outputs 1.44 ns. The root gate enables
have 2.12 ns, on a path from ``rst_n`` through the enable registers' reset,
before the tree takes its 3 ns.

3 Guidance
==========

Placement is guided in four places only (``flow/settings.tcl``). The
channel pads' output and capture registers and the test clock muxes are
fixed beside their pads, the root gates sit in one row above the clk pad,
the SPI port's registers fill the north gap, and the gate enable registers
sit with the root gates. Trials on the same netlist gave the results in the
following table.

+--------------------------------------+--------+-------------------------+
| Trial                                | WNS    | Trial global route      |
+======================================+========+=========================+
| no guidance                          | +0.797 | no edge over capacity   |
+--------------------------------------+--------+-------------------------+
| SPI and BIST registers in the gap    | -0.116 | over the adjusted       |
|                                      |        | capacity, tracks free   |
+--------------------------------------+--------+-------------------------+
| same, placement density 0.45         | -2.975 | 2 % of the die over     |
|                                      |        | capacity, 174 % at the  |
|                                      |        | north pin edge          |
+--------------------------------------+--------+-------------------------+
| same, 30 % density strips at the     | -0.273 | over the adjusted       |
| SRAM pin edges                       |        | capacity, tracks free   |
+--------------------------------------+--------+-------------------------+
| SPI registers alone in the gap       | +0.901 | over the adjusted       |
|                                      |        | capacity, tracks free   |
+--------------------------------------+--------+-------------------------+

Without guidance the output registers stood a median 730 um from their pads
(up to 1.9 mm) and the returned-clock muxes far from their clock pads. Fixed
beside their pads, the registers stand 145 um from the pad centre. With the
BIST controller held in the north gap too, its buses to all eight SRAMs and
the SPI port's own read paths competed for the gap's mouth. On the netlist
before the last RTL change that trial reached 244 % of capacity there and
+0.517 ns, and on this one it misses by 0.116 ns on an SPI path. Left to the
placer, the controller settles in the middle of the band between the
fail-log SRAMs. The trial route used a capacity adjustment of 0.3 on every
layer and is no routing result.

4 Open
======

- The logic of groups 1 and 3 sits north of their fail-log SRAMs, 300 to
  500 um above the pin edge of their vector SRAMs, where the plan puts it
  against that edge. The group configuration (``cfg_timeset`` and others)
  is held in ``spi_regs`` in the north gap and pulls it there. A fence would
  need the logic cells named by unit, which the flat netlist gives only to
  registers (see ``place_unit_fences.rst``).
- Hold is unrepaired and clocks are ideal until the tree is built.
- The functional constraints leave ``fclk_w`` and ``fclk_e`` as
  unconstrained endpoints, so the CI target fails at its constraint check.
- The RTL ties ``scan_out`` low with a constant, which synthesis folds, so
  each chain leaves through a multiplexer on ``test_mode`` that the stitch
  puts before the drive pad. A kept tie cell in the RTL would keep the pad
  logic's own multiplexer.
- Equivalence, the early sign-off run, the shift mode and routing were not
  run.
