.. ===========================================================================
.. integration.rst    notes for the integration of the die
.. ===========================================================================

===================================
Ixworth-SEQ integration notes
===================================

1 Die
=====

Ixworth-SEQ is delivered as a complete die with its pad ring and seal ring,
for mounting on the pin-electronics card eight times. It is built in IHP
SG13G2 with the kit's standard cells, two SRAM types and I/O cells, and is
implemented flat as the one level ixworth_seq. The die is 3016 um square,
with a core of 2286.24 by 2286.90 um. It carries 63 signal pads and 18
supply pads on 70 by 70 um bond pads, whose centres stand 105 um inside the
die edge. What is seen at the pins and in the registers, the register map
and the SPI protocol are given in the interface specification
(``doc/interface.rst``), and are not repeated here.

2 Pads
======

Each edge holds 29 slots of 81 um, which ``pads(IO_WEST)``,
``pads(IO_SOUTH)``, ``pads(IO_EAST)`` and ``pads(IO_NORTH)`` in
``flow/settings.tcl`` fill in order and the floorplan check holds. The pad
order is listed in the following table. The centre is the bond pad's
position along its edge from the die origin at the lower left, on the y axis
for the west and east edges and on the x axis for the south and north ones.
Signal inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. Empty slots
hold I/O fillers.

+------+--------+--------------+--------------+--------------+--------------+
| Slot | Centre | West         | South        | East         | North        |
|      | (um)   |              |              |              |              |
+======+========+==============+==============+==============+==============+
| 1    | 374    | sample_g1[2] | drive_g1[6]  | sample_g3[2] |              |
+------+--------+--------------+--------------+--------------+--------------+
| 2    | 455    | drive_g1[5]  | drive_g1[7]  | drive_g3[5]  |              |
+------+--------+--------------+--------------+--------------+--------------+
| 3    | 536    | drive_g1[4]  | sample_g1[3] | drive_g3[4]  |              |
+------+--------+--------------+--------------+--------------+--------------+
| 4    | 617    | sample_g1[1] |              | sample_g3[1] |              |
+------+--------+--------------+--------------+--------------+--------------+
| 5    | 698    | drive_g1[3]  |              | drive_g3[3]  |              |
+------+--------+--------------+--------------+--------------+--------------+
| 6    | 779    | drive_g1[2]  |              | drive_g3[2]  |              |
+------+--------+--------------+--------------+--------------+--------------+
| 7    | 860    | sample_g1[0] |              | sample_g3[0] |              |
+------+--------+--------------+--------------+--------------+--------------+
| 8    | 941    | drive_g1[1]  |              | drive_g3[1]  |              |
+------+--------+--------------+--------------+--------------+--------------+
| 9    | 1022   | drive_g1[0]  | VSS          | drive_g3[0]  |              |
+------+--------+--------------+--------------+--------------+--------------+
| 10   | 1103   | IOVDD        | VDD          | IOVDD        | VDD          |
+------+--------+--------------+--------------+--------------+--------------+
| 11   | 1184   | IOVSS        |              | IOVSS        | scan_en      |
+------+--------+--------------+--------------+--------------+--------------+
| 12   | 1265   | VSS          |              | VSS          | test_mode    |
+------+--------+--------------+--------------+--------------+--------------+
| 13   | 1346   | rclk_w       |              | rclk_e       | rst_n        |
+------+--------+--------------+--------------+--------------+--------------+
| 14   | 1427   | fclk_w       |              | fclk_e       | spi_sck      |
+------+--------+--------------+--------------+--------------+--------------+
| 15   | 1508   | VDD          | clk          | VDD          | spi_cs_n     |
+------+--------+--------------+--------------+--------------+--------------+
| 16   | 1589   | sample_g0[3] |              | sample_g2[3] | spi_mosi     |
+------+--------+--------------+--------------+--------------+--------------+
| 17   | 1670   | drive_g0[7]  |              | drive_g2[7]  | spi_miso     |
+------+--------+--------------+--------------+--------------+--------------+
| 18   | 1751   | drive_g0[6]  |              | drive_g2[6]  | start        |
+------+--------+--------------+--------------+--------------+--------------+
| 19   | 1832   | sample_g0[2] |              | sample_g2[2] | halt         |
+------+--------+--------------+--------------+--------------+--------------+
| 20   | 1913   | drive_g0[5]  | VDD          | drive_g2[5]  | fail         |
+------+--------+--------------+--------------+--------------+--------------+
| 21   | 1994   | drive_g0[4]  | VSS          | drive_g2[4]  | VSS          |
+------+--------+--------------+--------------+--------------+--------------+
| 22   | 2075   | sample_g0[1] |              | sample_g2[1] |              |
+------+--------+--------------+--------------+--------------+--------------+
| 23   | 2156   | drive_g0[3]  |              | drive_g2[3]  |              |
+------+--------+--------------+--------------+--------------+--------------+
| 24   | 2237   | drive_g0[2]  |              | drive_g2[2]  |              |
+------+--------+--------------+--------------+--------------+--------------+
| 25   | 2318   | sample_g0[0] |              | sample_g2[0] |              |
+------+--------+--------------+--------------+--------------+--------------+
| 26   | 2399   | drive_g0[1]  |              | drive_g2[1]  |              |
+------+--------+--------------+--------------+--------------+--------------+
| 27   | 2480   | drive_g0[0]  | sample_g3[3] | drive_g2[0]  |              |
+------+--------+--------------+--------------+--------------+--------------+
| 28   | 2561   | IOVSS        | drive_g3[7]  | IOVSS        |              |
+------+--------+--------------+--------------+--------------+--------------+
| 29   | 2642   | IOVDD        | drive_g3[6]  | IOVDD        |              |
+------+--------+--------------+--------------+--------------+--------------+

3 Supplies
==========

The supplies are listed in the following table. The core takes VDD through
five VDD and five VSS pads, at least one pair on each edge, and the pad ring
takes IOVDD and IOVSS through four pads each on the west and east edges,
next to the 17 outputs of each side that switch the 5 pF board load. Every
supply pad must be bonded, because the static drop limit of 1.6 % of each
rail at full load assumes all ten core pads. The sign-off ir check of the
release build measured 0.235 % on VDD and 0.233 % on VSS at full load (all
groups running, every channel toggling and a fail logged in every cycle),
and the power reports 0.545 % and 0.543 % at 1.25 times full-load power
against the limit of 2 % (``runs/power_reports.rst``, section 7).

+-------+------------+-------------------------+------+-------------------------+
| Net   | Nominal    | Slow, typical, fast     | Pads | Supplies                |
+=======+============+=========================+======+=========================+
| VDD   | 1.2 V      | 1.08, 1.20, 1.32 V      | 5    | core logic, SRAMs and   |
|       |            |                         |      | the pads' core side     |
+-------+------------+-------------------------+------+-------------------------+
| VSS   | 0 V        |                         | 5    | core ground             |
+-------+------------+-------------------------+------+-------------------------+
| IOVDD | 3.3 V      | 3.0, 3.3, 3.6 V         | 4    | pad drivers and         |
|       |            |                         |      | receivers               |
+-------+------------+-------------------------+------+-------------------------+
| IOVSS | 0 V        |                         | 4    | pad ground              |
+-------+------------+-------------------------+------+-------------------------+

The corners are those of the kit's Liberty: slow at 125 C, typical at 25 C
and fast at -40 C for the cells and pads, and -55 C for the SRAMs' fast
view.

4 Clocks and board timing
=========================

The clocks and their relations are listed in the following table. rclk_w,
rclk_e and spi_sck are asynchronous to clk, and every crossing between them
and clk passes a synchronizer or the sample FIFOs, bounded in the
constraints by one core period (the design specification, section 3.4).

+---------+---------------+------------------------------------------------+
| Clock   | Period        | Relation                                       |
+=========+===============+================================================+
| clk     | 11.428 ns     | core clock from the card, 87.5 MHz; 40 ns in   |
|         |               | scan shift                                     |
+---------+---------------+------------------------------------------------+
| fclk_w, | 11.428 ns     | clk forwarded through the die, leaving with    |
| fclk_e  |               | the drive codes of its side (groups 0 and 1    |
|         |               | west, 2 and 3 east), taken from the tree 0.5   |
|         |               | to 1.0 ns ahead of the output registers        |
+---------+---------------+------------------------------------------------+
| rclk_w, | 11.428 ns     | returned by the card with the sampled levels   |
| rclk_e  |               | of its side, same rate as clk, any phase       |
+---------+---------------+------------------------------------------------+
| spi_sck | 40 ns or more | SPI clock, running only during frames          |
+---------+---------------+------------------------------------------------+

The card samples the drive codes with fclk and returns the levels with
rclk, so neither interface depends on the die's clock insertion. The
port budgets of the func mode and their slacks, as the timing reports of
the release build read them (``build/timing_reports/func_slow.txt`` and
``func_fast.txt``, excerpted in ``runs/timing_reports.rst``), are listed in
the following table. The outputs drive the 5 pF board load and the inputs are
driven by a sg13g2_buf_4, as the constraints model the card.

+--------------+----------+----------------+--------------+--------------+
| Pins         | Against  | Delay outside, | Setup slack, | Hold slack,  |
|              |          | max and min    | slow (ns)    | fast (ns)    |
+==============+==========+================+==============+==============+
| drive_g0,    | fclk_w   | 4.6 and 0 ns   | +3.153       | +0.348       |
| drive_g1     |          |                |              |              |
+--------------+----------+----------------+--------------+--------------+
| drive_g2,    | fclk_e   | 4.6 and 0 ns   | +3.250       | +0.342       |
| drive_g3     |          |                |              |              |
+--------------+----------+----------------+--------------+--------------+
| sample_g0,   | rclk_w   | 5.1 and 0 ns   | +1.157       | +0.812       |
| sample_g1    |          |                |              |              |
+--------------+----------+----------------+--------------+--------------+
| sample_g2,   | rclk_e   | 5.1 and 0 ns   | +1.202       | +0.778       |
| sample_g3    |          |                |              |              |
+--------------+----------+----------------+--------------+--------------+
| spi_mosi     | spi_sck  | 18 and 0 ns    | +16.473      | +0.898       |
+--------------+----------+----------------+--------------+--------------+
| spi_miso     | spi_sck  | 18 and 0 ns    | +15.677      | +1.842       |
+--------------+----------+----------------+--------------+--------------+
| start, halt, | none     | asynchronous,  | +3.991       | not checked  |
| rst_n,       |          | bounded to one |              |              |
| spi_cs_n     |          | clk period     |              |              |
+--------------+----------+----------------+--------------+--------------+
| fail         | none     | asynchronous,  | +5.456       | not checked  |
|              |          | bounded to one |              |              |
|              |          | clk period     |              |              |
+--------------+----------+----------------+--------------+--------------+

MOSI is taken and MISO changed on the rising edge of spi_sck, so each
direction has the full period (interface specification, section 7.1).
start and halt act on their rising edge after synchronization. Each must
stay high for at least 2 clk cycles, and low for at least 2 clk cycles before
each rising edge, because a shorter pulse or gap can be lost or merged.

5 Reset and start-up
====================

rst_n resets every domain at once and is released through a synchronizer in
each of the clk, rclk_w and rclk_e domains. The start-up sequence is as
follows.

1. Hold test_mode and scan_en low, run clk, and hold rst_n low for at least
   4 cycles of clk.
2. Release rst_n. The core logic leaves reset within 4 cycles of clk. A
   frame that ends while rst_n is low is ignored and reads 0 on MISO. The SPI
   shift logic leaves reset only at a falling edge of spi_cs_n, so a frame
   that rst_n cut is ignored to its end.
3. With rclk_w and rclk_e running, set the side enables in CONTROL and wait
   for STATUS[17] and STATUS[18].
4. Run the calibration of the interface specification (section 5.3) once. It
   sets each group's FIFO_OFFSET and the common TAP, and holds until a
   returned clock stops or a side enable is cleared, because a start or halt
   never restarts the FIFOs.
5. Load the programs through SPI and start them with the start pin or
   COMMAND.start.

What a reset of one domain alone does (rst_n, a frame cut by spi_cs_n, a
group soft reset, a returned clock that stops) is given in the interface
specification, section 8.

6 Test mode
===========

Scan test is entered with test_mode high. The test clock muxes then put the
returned-clock and SPI domains on clk, every synchronized reset is held
inactive, and eight chains borrow channel pads: chain i (0 to 7) enters on
sample_g<i/2>[i%2] and leaves on drive_g<i/2>[i%2]. The sequence is as
follows.

1. Set test_mode high and hold rst_n high. The synchronized resets are then
   held inactive, but rst_n still resets the SPI side directly.
2. Shift with scan_en high at up to 25 MHz (40 ns). The tester drives inputs
   and strobes outputs with 18 ns of delay each way against clk, as the
   shift constraints assume.
3. Lower scan_en a slow cycle before the launch, then give two clk pulses
   (launch-on-capture), and shift the result out as in step 2.
4. Leave scan test with test_mode low and apply the reset of section 5, since
   the registers hold scan data.

The capture cycle is timed as the mode capture (``constraints/capture.sdc``)
by the project's capture timing check. In the release build every path of
the cycle meets, former crossings included, with +1.139 ns of setup at the
slow corner and +0.357 ns and +0.118 ns of hold at the slow and fast
corners (``build/capture/capture_timing.txt``, ``runs/capture_timing.rst``),
so no capture needs a mask (design specification, section 6.1).

7 Memory BIST
=============

The BIST runs a March C- test on all eight SRAMs and is driven through SPI
with the commands and registers of the interface specification (sections
6.2, 7.2 and 7.4). The procedure is as follows.

1. Park every group and finish any access. BIST is refused with BUSY while a
   group runs or drains, a start is pending or an access is in progress.
2. Optionally write BIST_WORDS with the last address to test (2047 by
   default, at most 511 for the fail logs).
3. Write COMMAND with bit 2 (bist) set. While BIST runs, STATUS[13] is set,
   the start pin and COMMAND.start are ignored and memory accesses are
   refused.
4. Poll STATUS until bist_done (bit 14) is set, then read BIST_RESULT for the
   fail bit of each memory, or STATUS[15] for any fail.
5. Load the programs again, because every tested word is left at 0.

8 Views
=======

``make views`` builds the hand-off views from the finished layout into
the build's ``views/`` folder and fails if any is missing, empty or lacks
its content (``runs/views.rst``). ``make signoff`` builds those of release
1.1 into ``build/ixworth_seq_eco/views/``, and ``make views`` alone those of
1.0 into ``build/ixworth_seq/views/``. They are listed in the following
table.

+----------+------------------------+---------------------------+---------------------------+
| View     | File                   | Content                   | Use in integration        |
+==========+========================+===========================+===========================+
| GDS      | ixworth_seq.gds        | merged layout with        | tape-out and the package  |
|          |                        | standard cells, SRAMs,    | bond diagram              |
|          |                        | pads, bond pads, fill and |                           |
|          |                        | seal ring                 |                           |
+----------+------------------------+---------------------------+---------------------------+
| LEF      | ixworth_seq.lef        | abstract of the 3016 um   | placing the die and its   |
|          |                        | die with its 67 pins on   | bond pads in a package or |
|          |                        | the bond pads             | card-level drawing        |
+----------+------------------------+---------------------------+---------------------------+
| Liberty  | ixworth_seq_slow.lib,  | timing model of the func  | card-level timing of the  |
|          | ixworth_seq_typ.lib,   | mode at each corner, each | pins, one corner at a     |
|          | ixworth_seq_fast.lib   | written in a session of   | time                      |
|          |                        | its own                   |                           |
+----------+------------------------+---------------------------+---------------------------+
| netlist  | ixworth_seq.v          | Verilog of the final      | gate-level simulation     |
|          |                        | layout, physical-only     | with the kit's cell and   |
|          |                        | cells removed             | SRAM models               |
+----------+------------------------+---------------------------+---------------------------+
| SPEF     | ixworth_seq.spef       | parasitics of the final   | timing of the netlist     |
|          |                        | layout                    | with the SDC              |
+----------+------------------------+---------------------------+---------------------------+
| SDC      | func.sdc, shift.sdc,   | constraints of each mode, | timing of the netlist in  |
|          | bist.sdc, capture.sdc, | with the margins, board   | each mode                 |
|          | common.sdc             | driver and load of        |                           |
|          |                        | common.sdc                |                           |
+----------+------------------------+---------------------------+---------------------------+

The timing models are written from the func constraints without the board
driver, so that an input's arcs start at its pin. They leave out the
exceptions that name a pin with ``-to``, which here are the bound and the
unchecked hold of the fail pin. The SPEF is the flow's extraction without
the 63 nets between port, bond pad and I/O cell. The extraction puts about
1.5 pF on each I/O cell's pad pin, where the cell's Liberty already gives
the pin its capacitance, and the sign-off extraction leaves these nets out
too. The SDC files source common.sdc from their own folder and must stay
together. In the release build the check found all 12 views
(``build/ixworth_seq/views_work/views.txt``, ``runs/views.rst``, section 5).

9 Models behind the figures
===========================

The figures of this document are those of the release build of commit
``ad214b6``, ``make signoff`` from a clean checkout. They rest on the kit's
Liberty views, and the following table names those that rest on an SRAM or
pad model and at which corner.

+--------------------------------+------------------------------------------+
| Figure                         | Model and corner                         |
+================================+==========================================+
| SRAM read, +1.139 ns at the    | the vector SRAM's clock-to-output        |
| slow corner, the worst setup   | (slow_1p08V_125C); at the fast corner    |
| path of the die                | its view is for -55 C against -40 C for  |
|                                | the cells                                |
+--------------------------------+------------------------------------------+
| hold into the SRAM address,    | the SRAM's hold constraints, larger at   |
| +0.400 ns slow, +0.154 ns fast | the slow corner than at the fast one     |
+--------------------------------+------------------------------------------+
| output budgets of the drive    | sg13g2_IOPadOut16mA into 5 pF, beyond    |
| codes, spi_miso and fail       | its Liberty capacitance limit at the     |
|                                | slow and typical corners but inside its  |
|                                | tables                                   |
+--------------------------------+------------------------------------------+
| input budgets and clock        | sg13g2_IOPadIn at each corner, with the  |
| insertion from the pads        | pad pin's extracted capacitance left out |
+--------------------------------+------------------------------------------+
| SRAM power, 10.705 mW for a    | the SRAMs' Liberty at typ_1p20V_25C      |
| vector SRAM reading in every   | only, with one access energy for each    |
| cycle and 3.743 mW for a fail  | operation, an estimate; the datasheet's  |
| log writing in every cycle     | typical power gave 13.7 mW for the       |
|                                | vector SRAM (design specification,       |
|                                | section 7.2)                             |
+--------------------------------+------------------------------------------+
| pad power, 107.747 mW at full  | the I/O Liberty at typ_1p2V_3p3V_25C     |
| load                           | only, with 5 pF on every output, an      |
|                                | estimate                                 |
+--------------------------------+------------------------------------------+
| static IR drop at full load    | the SRAM power above at the typical      |
| and 1.25 times                 | corner; the pads' own current is left    |
|                                | out of the core rails                    |
+--------------------------------+------------------------------------------+

10 Status
=========

Release 1.2 is the die of release 1.1 with ``CONTROL.fail_on_error`` of the
interface specification (sections 3.7, 4.4, 7.4 and 9.2), made as a
metal-only ECO on 17 of the spare cells of section 11. Its pads, pins,
outline, supplies, clocks, board timing and base layers are those of 1.1,
and no cell was added, removed, resized or moved. Its whole sign-off and
project checks are recorded in ``runs/eco_1_2.rst`` and
``runs/release_1_2.rst``, and its figures stand beside those of 1.0 and
1.1 in the README. The hand-off views of 1.2 are written by ``make views
CHECK_BUILD=build/ixworth_seq_eco12``, which ``make signoff`` runs.

Release 1.1 is the die of release 1.0 with the fail mask of the interface
specification (sections 4.4, 7.4 and 9.2) and the spare cells of section
11, made as an ECO on the routed 1.0 die. Its pads, pins, outline, supplies,
clocks and board timing are those of 1.0, and no 1.0 cell moved. Its
whole sign-off and project checks are recorded in ``runs/eco_1_1.rst`` and
``runs/release_1_1.rst``, and its figures stand beside those of 1.0 in the
README. The rest of this section gives release 1.0.

The release build of commit ``ad214b6``, ``make signoff`` from a clean
checkout, passed the whole sign-off run with 29 checks passed and none
failed (``build/signoff/full/report.json``), with +1.133 ns of setup slack
at the slow corner and +0.119 ns of hold slack at the fast one. The kit's
extra DRC rules were left out. The project's checks that ``make signoff``
runs after it passed on the same layout: clock insertion and skew, capture
timing, the scan shift through all eight chains, the power ratio and power
reports, the reset check on the RTL and the synthesized netlist, the timing
reports, the views, the gating share (92.4 %) and the BIST run with a stuck
SRAM bit on the final netlist. The RTL is unchanged since its freeze at
commit ``7d0dac9``. What was not run and the known weaknesses stand in the
README, and the open-items list lists no open item.

11 Spare cells
==============

Release 1.1 adds spare cells over the logic area, so that a later change
can be made in the metal and via layers alone. The core is cut into 8 by 8
tiles of 285.8 um. Each tile with at least 60 logic cells holds one cluster
or more, by its share of the logic, placed at the mean place of the tile's
logic, which gives 36 clusters. Each cluster holds the cells listed in the
following table.

+-----------------+------------------+-------------+-------+
| Kind            | Cell             | In cluster  | Count |
+=================+==================+=============+=======+
| NAND2           | sg13g2_nand2_1   | 2           | 72    |
+-----------------+------------------+-------------+-------+
| NOR2            | sg13g2_nor2_1    | 2           | 72    |
+-----------------+------------------+-------------+-------+
| inverter        | sg13g2_inv_1     | 1           | 36    |
+-----------------+------------------+-------------+-------+
| multiplexer     | sg13g2_mux2_1    | 1           | 36    |
+-----------------+------------------+-------------+-------+
| buffer          | sg13g2_buf_1     | 1           | 36    |
+-----------------+------------------+-------------+-------+
| scan flop       | sg13g2_sdfrbpq_1 | 1           | 36    |
+-----------------+------------------+-------------+-------+
| all spares      |                  | 8           | 288   |
+-----------------+------------------+-------------+-------+

The 288 spares are 1.1 % of the 25,770 cells of release 1.0. Every input
of a spare, the flop's CLK, D, SCD, SCE and RESET_B included, is tied low by
a sg13g2_tielo cell of its own cluster, with at most 6 inputs on each of the
108 tie cells, and every output is open. The spare flops therefore stay in
reset, take no clock and are in no scan chain. The spares and their tie
cells are marked dont_touch in the database, so that repair leaves them as
they are. A spare is named ``spare_C_R_K_KIND_N`` after its tile column
``C``, tile row ``R`` and cluster ``K``; its tie cells are
``spare_C_R_K_tie_N`` and their nets ``spare_C_R_K_low_N``.
``runs/ixworth_seq_eco.png`` marks each cluster at its flop.

A metal-only change takes the cluster nearest to the logic that it
changes. It cuts each used input from its tie net at the input pin's via,
routes the inputs and the output to the nets of the change, and leaves the
cell and its base layers where they are. A spare flop also needs its CLK on
a leaf net of its clock (behind the clock gate of the register that it
joins), RESET_B on a reset net of that domain, SCE on the scan enable, and
SCD and Q linked into a chain next to a flop of the same clock root, or it
stays out of the scan test and is listed so. Such a change is checked as a
frozen layout with its base layers kept.

Release 1.2 uses 17 of the 288 spares for ``CONTROL.fail_on_error``
(``eco/metal_settings.tcl``, ``runs/eco_1_2.rst``), all but one in the four
tiles at the centre of the core, where the fail pin's logic and the CONTROL
register lie. They are listed in the following table.

+------------------+-------------------------------+---------------------------------------------+
| Cluster          | Spares used                   | Function                                    |
+==================+===============================+=============================================+
| spare_3_4_1      | nand2_0, nand2_1, inv_0       | error term of group 0 into                  |
|                  |                               | ``eco_fail_unmasked_0``                     |
+------------------+-------------------------------+---------------------------------------------+
| spare_3_3_0      | nand2_0, nand2_1, inv_0,      | error term of group 1, and the              |
|                  | flop_0                        | ``fail_on_error`` register, in chain 1, on  |
|                  |                               | a leaf of the CONTROL clock gate whose      |
|                  |                               | buffer stands 69 um away                    |
+------------------+-------------------------------+---------------------------------------------+
| spare_4_4_0      | nand2_0, nand2_1, inv_0       | error term of group 2                       |
+------------------+-------------------------------+---------------------------------------------+
| spare_4_3_0      | nand2_0, nand2_1, inv_0       | error term of group 3                       |
+------------------+-------------------------------+---------------------------------------------+
| spare_4_3_1      | nand2_0, nand2_1, inv_0       | CONTROL read-back into ``read_data[16]``    |
+------------------+-------------------------------+---------------------------------------------+
| spare_4_5_0      | buf_0                         | write data bit 16 from ``data_q[16]`` to    |
|                  |                               | the register                                |
+------------------+-------------------------------+---------------------------------------------+

The used spares and the tie nets that they left keep their dont_touch
marks, as every other spare and tie does. Each used cluster's tie cells
still drive its unused inputs, so no tie cell is left without a load. The
spares left for another change are listed in the following table.

+-----------------+-------------+-------------------------------+
| Kind            | Left of 1.1 | In the four centre tiles      |
+=================+=============+===============================+
| NAND2           | 62 of 72    | 6 of 16                       |
+-----------------+-------------+-------------------------------+
| NOR2            | 72 of 72    | 16 of 16                      |
+-----------------+-------------+-------------------------------+
| inverter        | 31 of 36    | 3 of 8                        |
+-----------------+-------------+-------------------------------+
| multiplexer     | 36 of 36    | 8 of 8                        |
+-----------------+-------------+-------------------------------+
| buffer          | 35 of 36    | 8 of 8                        |
+-----------------+-------------+-------------------------------+
| scan flop       | 35 of 36    | 7 of 8                        |
+-----------------+-------------+-------------------------------+
| all spares      | 271 of 288  | 48 of 64                      |
+-----------------+-------------+-------------------------------+

30 clusters are whole, three of them (``spare_3_3_1``, ``spare_3_4_0`` and
``spare_4_4_1``) in the centre tiles. Tile 4_3 has no NAND2 or inverter
left. A NOR2 with one input left on its tie net serves as an
inverter where a cluster's inverter is used; a NAND2 with one input tied
does not, since its output then holds at 1.

12 100 MHz part
===============

Release 2.0 is a 100 MHz part with the function of release 1.2, laid out
anew with clk, rclk_w and rclk_e at 10.0 ns (design specification, section
14). Its die, pad ring, pads and pin order equal those of release 1.0, and
the frozen check of its sign-off holds the outline, pins and pin order to
the 1.0 layout (``build/ixworth_seq/final.def``). The package, the bond
diagram and the card therefore stay as they are. The supplies of section 3
and the board budgets of section 4 hold with the clocks at 10.0 ns and the
crossings and asynchronous pins bounded by 10.0 ns. The card must keep its
round trip within about 150 ns, and the vector count wraps after 2.68 s
(interface specification, section 10).

The 87.5 MHz die of release 1.2 is still built and signed off from the same
checkout: ``make signoff`` lays out both grades side by side and signs off
each, and ``make signoff_1_2`` and ``make signoff_2_0`` take one grade. The grade's targets write only their own
build folders, so the 1.0, 1.1 and 1.2 builds stay as make built them.

12.1 Build and sign-off
-----------------------

The grade is built and checked by the make targets listed in the following
table. Its sources are copied into ``build/ixworth_seq_100/src``.

+----------------------------+--------------------------------------------------+------------------------------------+
| Target                     | Work                                             | Results                            |
+============================+==================================================+====================================+
| make grade_100             | the 1.2 patched sources copied with the clocks   | ``build/ixworth_seq_100``          |
|                            | at 10.0 ns, and the layout from synthesis to GDS |                                    |
+----------------------------+--------------------------------------------------+------------------------------------+
| make signoff_2_0           | grade_100, the whole sign-off of the grade, and  | ``build/signoff/grade_100``,       |
|                            | every project check of the die on its layout,    | ``build/grade_100``,               |
|                            | the hand-off views included                      | ``build/ixworth_seq_100/views``    |
+----------------------------+--------------------------------------------------+------------------------------------+
| make drc_extra_100         | the kit's extra DRC rules on the grade's GDS, in | ``build/grade_100/drc_extra``      |
|                            | a run of their own                               |                                    |
+----------------------------+--------------------------------------------------+------------------------------------+
| make signoff_function_100  | the function checks of the sign-off command      | ``build/signoff/function_100``     |
|                            | (lock, design, bench, coverage and mutants),     |                                    |
|                            | with every bench run at 10.0 ns                  |                                    |
+----------------------------+--------------------------------------------------+------------------------------------+

The grade's files are listed in the following table. The hand-off views in
``build/ixworth_seq_100/views`` are those of section 8, written with these
constraint files, so that folder holds all five SDC files of the grade.

+------------------------------------------+--------------------------------------------------------------------+
| File                                     | Content                                                            |
+==========================================+====================================================================+
| ``constraints/grade_100/func.sdc``,      | constraints of the func, bist and capture modes with clk, rclk_w   |
| ``bist.sdc``, ``capture.sdc``            | and rclk_e at 10.0 ns                                              |
+------------------------------------------+--------------------------------------------------------------------+
| ``constraints/grade_100/shift.sdc``,     | links to the files of the 87.5 MHz die, which both grades share    |
| ``common.sdc``                           |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| ``flow/settings_100.tcl``                | layout settings of the grade, read after ``flow/settings.tcl``     |
+------------------------------------------+--------------------------------------------------------------------+
| ``signoff/ixworth_seq_100.toml``         | sign-off configuration of the grade                                |
+------------------------------------------+--------------------------------------------------------------------+
| ``signoff/ixworth_seq_100.limits.toml``  | its locked limits, those of the 87.5 MHz die with the func and     |
|                                          | bist clocks and the max_delay bound at 10.0 ns                     |
+------------------------------------------+--------------------------------------------------------------------+

12.2 Timing exception
---------------------

The func and bist constraints of the grade add one exception to those of
the 87.5 MHz die, a false path from the sample pins to the SCD pins of the
scan flops. Each scan chain opens at a sample pad with the flop that
captures that pad, whose SCD pin the pad's net reaches through the delay
cells that hold the scan-in path in shift. At 10.0 ns those cells no
longer fit in the functional bound of one period. In func and bist scan_en
is held at 0, so no scan flop takes SCD and these eight paths capture
nothing. Each lies inside the returned clock of its capture flop, so the
exception removes no bound between clocks. ``scripts/scan_in_proof.tcl``
shows on the layout that exactly eight SCD pins are reached from the
sample pins, one at the head of each chain, and that the SCE pins of those
flops are driven from the scan_en pad through buffers and pairs of
inverters alone. The exception therefore holds only while the card keeps
scan_en low in functional use, as the start-up of section 5 already
requires.

12.3 Views and bench
--------------------

The SPEF view of the grade holds the nets between the ports and the pads,
which the views of the 87.5 MHz die leave out. Their extracted capacitance
at the pad pins, about 1.5 pF in all, is counted once more by the pads'
Liberty, so the grade's timing models are written from the parasitics
without them, as on the 87.5 MHz die.

The bench of release 1.2 counts in clk cycles some runs that SPI frames of
4.14 us must fit in or span, and ends frames at fixed offsets into the clk
cycle of up to 10.9 ns. At 10.0 ns its test=fail_pin fails on these
placing checks, so the grade's copy of the bench keeps those runs and
offsets at their length in time at 11.428 ns (``eco/tb_2_0.patch``), and
``make grade_100_bench_locked`` shows both outcomes.

13 1024-line part
=================

Release 3.0 is a 1024-line part of the 100 MHz grade, for cards that run
shorter programs (design specification, section 15). Each group's vector
SRAM holds 1024 lines, and the part has a die of its own, 2596 um square
with a core of 1865.76 by 1867.32 um, on which the 63 signal and 18 supply
pads keep the edges of section 2 in a new order. The package, the bond
diagram and the card's layout therefore differ from those of the 2048-line
parts. The function, registers, SPI frames and cycle counts are those of
the 100 MHz part, with the address width, refusals, ``ID`` and BIST of the
interface specification, section 11, and clk, rclk_w and rclk_e at 10.0
ns. The supplies of section 3, the board budgets of section 4 and the card
limits of section 12 hold.

The 87.5 MHz die of release 1.2 and the 100 MHz die of release 2.0 are
still built and signed off from the same checkout. ``make signoff`` lays
out the three parts side by side and signs off each, and ``make
signoff_1_2``, ``make signoff_2_0`` and ``make signoff_3_0`` take one part.
The part's targets write only their own build folders.

13.1 Pads
---------

Each edge holds 24 slots of 81 um, which ``pads(IO_*)`` in
``flow/settings_1k.tcl`` fill in order. The pad order is listed in the
following table, with the centre of each bond pad along its edge from the
die origin at the lower left. The bond pads stand 105 um inside the die
edge, as on the other dies. Empty slots hold I/O fillers.

+--------+----------+----------------+----------------+----------------+----------------+
| Slot   | Centre   | West           | South          | East           | North          |
|        | (um)     |                |                |                |                |
+========+==========+================+================+================+================+
| 1      | 366      | drive_g1[2]    | drive_g1[3]    | drive_g3[2]    |                |
+--------+----------+----------------+----------------+----------------+----------------+
| 2      | 447      | sample_g1[0]   | sample_g1[1]   | sample_g3[0]   |                |
+--------+----------+----------------+----------------+----------------+----------------+
| 3      | 528      | drive_g1[1]    | drive_g1[4]    | drive_g3[1]    |                |
+--------+----------+----------------+----------------+----------------+----------------+
| 4      | 609      | drive_g1[0]    | drive_g1[5]    | drive_g3[0]    |                |
+--------+----------+----------------+----------------+----------------+----------------+
| 5      | 690      | IOVDD          | sample_g1[2]   | IOVDD          |                |
+--------+----------+----------------+----------------+----------------+----------------+
| 6      | 771      | IOVSS          | drive_g1[6]    | IOVSS          |                |
+--------+----------+----------------+----------------+----------------+----------------+
| 7      | 852      | VSS            | drive_g1[7]    | VSS            | VDD            |
+--------+----------+----------------+----------------+----------------+----------------+
| 8      | 933      | rclk_w         | sample_g1[3]   | rclk_e         | scan_en        |
+--------+----------+----------------+----------------+----------------+----------------+
| 9      | 1014     | fclk_w         | VSS            | fclk_e         | test_mode      |
+--------+----------+----------------+----------------+----------------+----------------+
| 10     | 1095     | VDD            | VDD            | VDD            | rst_n          |
+--------+----------+----------------+----------------+----------------+----------------+
| 11     | 1176     | sample_g0[3]   |                | sample_g2[3]   | spi_sck        |
+--------+----------+----------------+----------------+----------------+----------------+
| 12     | 1257     | drive_g0[7]    | clk            | drive_g2[7]    | spi_cs_n       |
+--------+----------+----------------+----------------+----------------+----------------+
| 13     | 1338     | drive_g0[6]    |                | drive_g2[6]    | spi_mosi       |
+--------+----------+----------------+----------------+----------------+----------------+
| 14     | 1419     | sample_g0[2]   |                | sample_g2[2]   | spi_miso       |
+--------+----------+----------------+----------------+----------------+----------------+
| 15     | 1500     | drive_g0[5]    | VDD            | drive_g2[5]    | start          |
+--------+----------+----------------+----------------+----------------+----------------+
| 16     | 1581     | drive_g0[4]    | VSS            | drive_g2[4]    | halt           |
+--------+----------+----------------+----------------+----------------+----------------+
| 17     | 1662     | sample_g0[1]   | sample_g3[3]   | sample_g2[1]   | fail           |
+--------+----------+----------------+----------------+----------------+----------------+
| 18     | 1743     | drive_g0[3]    | drive_g3[7]    | drive_g2[3]    | VSS            |
+--------+----------+----------------+----------------+----------------+----------------+
| 19     | 1824     | drive_g0[2]    | drive_g3[6]    | drive_g2[2]    |                |
+--------+----------+----------------+----------------+----------------+----------------+
| 20     | 1905     | sample_g0[0]   | sample_g3[2]   | sample_g2[0]   |                |
+--------+----------+----------------+----------------+----------------+----------------+
| 21     | 1986     | drive_g0[1]    | drive_g3[5]    | drive_g2[1]    |                |
+--------+----------+----------------+----------------+----------------+----------------+
| 22     | 2067     | drive_g0[0]    | drive_g3[4]    | drive_g2[0]    |                |
+--------+----------+----------------+----------------+----------------+----------------+
| 23     | 2148     | IOVSS          | sample_g3[1]   | IOVSS          |                |
+--------+----------+----------------+----------------+----------------+----------------+
| 24     | 2229     | IOVDD          | drive_g3[3]    | IOVDD          |                |
+--------+----------+----------------+----------------+----------------+----------------+

The west edge holds 18 of the 26 west signal pads, and the other eight pads
of group 1 continue round the south-west corner in the same channel order,
so a group's channel pads stay together. The scan chains keep their pads
(chain i enters on sample_g(i/2)[i%2] and leaves on drive_g(i/2)[i%2]), of
which sample_g1[1] and sample_g3[1] now stand on the south edge. clk stands
in slot 12 of the south edge, 41 um west of the core's centre line.

13.2 Supplies and IR drop
-------------------------

The five core VDD and five VSS pads stand one pair on the west, east and
north edges and two pairs on the south edge, and the four IOVDD and IOVSS
pads on the west and east edges, next to the outputs. Every supply pad
must be bonded. Only the west and east edges have straps from the pad
ring's supply rails to the core ring. The south and north pads feed the
ring through those rails, so the sign-off configuration gives each of them
the strap nearest its corner as its feed point, and the rails' own
resistance is not modelled.

13.3 Build and sign-off
-----------------------

The part is built and checked by the make targets listed in the following
table. Its sources are the 2.0 sources with the patches ``eco/rtl_3_0.patch``,
``eco/model_3_0.patch`` and ``eco/tb_3_0.patch``, copied into
``build/ixworth_seq_1k/src``.

+----------------------------+--------------------------------------------------+------------------------------------+
| Target                     | Work                                             | Results                            |
+============================+==================================================+====================================+
| make part_1k               | the patched sources, and the layout from         | ``build/ixworth_seq_1k``           |
|                            | synthesis to GDS                                 |                                    |
+----------------------------+--------------------------------------------------+------------------------------------+
| make signoff_3_0           | part_1k, the whole sign-off of the part, and     | ``build/signoff/part_1k``,         |
|                            | every project check of the die on its layout,    | ``build/part_1k``,                 |
|                            | the hand-off views included                      | ``build/ixworth_seq_1k/views``     |
+----------------------------+--------------------------------------------------+------------------------------------+
| make drc_extra_1k          | the kit's extra DRC rules on the part's GDS, in  | ``build/part_1k/drc_extra``        |
|                            | a run of their own                               |                                    |
+----------------------------+--------------------------------------------------+------------------------------------+
| make signoff_function_1k   | the function checks of the sign-off command      | ``build/signoff/function_1k``      |
|                            | (lock, design, bench, coverage and mutants),     |                                    |
|                            | with every bench run at 10.0 ns                  |                                    |
+----------------------------+--------------------------------------------------+------------------------------------+
| make part_1k_check_NAME    | one project check on the part's layout, such as  | ``build/part_1k``                  |
|                            | ``part_1k_check_pad_paths``                      |                                    |
+----------------------------+--------------------------------------------------+------------------------------------+

The part's files are listed in the following table. It reads the
constraint files of the 2.0 grade, which add no exception for it.

+------------------------------------------+--------------------------------------------------------------------+
| File                                     | Content                                                            |
+==========================================+====================================================================+
| ``flow/settings_1k.tcl``                 | outline, pad ring, macros, pad bands and routing of the part, read |
|                                          | after ``flow/settings.tcl`` and ``flow/settings_100.tcl``          |
+------------------------------------------+--------------------------------------------------------------------+
| ``flow/part_1k.mk``                      | the part's sources, stages and checks                              |
+------------------------------------------+--------------------------------------------------------------------+
| ``signoff/ixworth_seq_1k.toml``          | sign-off configuration of the part                                 |
+------------------------------------------+--------------------------------------------------------------------+
| ``signoff/ixworth_seq_1k.limits.toml``   | its locked limits, those of the 100 MHz grade with the part's      |
|                                          | outline band                                                       |
+------------------------------------------+--------------------------------------------------------------------+

The hand-off views in ``build/ixworth_seq_1k/views`` are those of section
8. As on the 2.0 die, the SPEF view holds the nets between the ports and
the pads, and the timing models are written from the parasitics without
them. The spare cells of section 11 are placed on the part as on the 2.0
die, in clusters that follow the logic.

14 Supply straps: releases 1.3, 2.1 and 3.1
===========================================

Releases 1.3, 2.1 and 3.1 are the dies of releases 1.2, 2.0 and 3.0 with a
strap from every core supply pad to the core ring, drawn as a metal-only
change on each routed die (specification, section 7.4). Nothing changes at
the ports: the function, netlist, pins, pin order, outline, package, card,
constraints, timing models and every target stay those of the release that
each die starts from, and no cell is added, removed, resized or moved.

What changes for integration is the GDS and the supply feed of each die.
The GDS carries the new straps on TopMetal1 and TopMetal2 and its metal
fill drawn again around them; its Activ and GatPoly fill equal the
released GDS's (``make fill_compare``). Each of the ten core supply pads
now feeds the core ring over a strap of its own: the three south and north
pads of each net, which before reached the ring only along the pad ring's
rails, and the west and east VDD pads, which before reached it through the
straps of their neighbours. The bonding is unchanged: every supply pad
must be bonded, since the static drop figures assume all ten core pads,
each feeding the ring at the pad end of its strap. The drop of each die at
full load and at 1.25 times full load, beside the released figure and the
figure with the four side pads alone, stands in the README.

The builds and checks of the three dies are listed in the following
table. Each starts from the released die that make rebuilds and stops
unless that die's final DEF has its release's full sha256.

+----------------------------+--------------------------------------------------+------------------------------------+
| Target                     | Work                                             | Results                            |
+============================+==================================================+====================================+
| make straps_1_3,           | the released die (eco12, grade_100 or part_1k),  | ``build/ixworth_seq_eco13``,       |
| straps_2_1, straps_3_1     | its start sum check, the straps, finish and GDS  | ``_eco21``, ``_eco31``             |
+----------------------------+--------------------------------------------------+------------------------------------+
| make signoff_1_3,          | the die, its whole sign-off and every project    | ``build/signoff/eco13`` (21, 31),  |
| signoff_2_1, signoff_3_1   | check of its release, with the supply source     | ``build/eco13`` (21, 31)           |
|                            | check and the fill comparison                    |                                    |
+----------------------------+--------------------------------------------------+------------------------------------+
| make drc_extra_eco13,      | the kit's extra DRC rules on the die's GDS, in a | ``build/eco13/drc_extra`` (21, 31) |
| drc_extra_eco21,           | run of its own                                   |                                    |
| drc_extra_eco31            |                                                  |                                    |
+----------------------------+--------------------------------------------------+------------------------------------+
| make signoff               | every release rebuilt, the 1.2, 2.0 and 3.0      | all of the above                   |
|                            | layouts checked against their sums, the three    |                                    |
|                            | strap changes, and the three sign-offs side by   |                                    |
|                            | side with their project checks                   |                                    |
+----------------------------+--------------------------------------------------+------------------------------------+

The sign-off configurations are ``signoff/ixworth_seq_eco13.toml``,
``ixworth_seq_eco21.toml`` and ``ixworth_seq_eco31.toml``. Each includes
its part's locked limits, holds the layout to the released die under
[frozen] (base layers, placement, pins, pin order, outline and clock tree)
with no cell added, removed, resized or moved, and takes the released
part's netlist as its synthesis netlist. The hand-off views of each die are
written by its project checks into its build folder's ``views``.

15 Releases 1.4, 2.2 and 3.2
============================

Releases 1.4, 2.2 and 3.2 replace releases 1.3, 2.1 and 3.1 as the
87.5 MHz die, the 100 MHz grade and the 1024-line part (design
specification, section 16). The pads, pins, pin order, outline, package,
card, supplies, clocks and board timing are those of the release that each
replaces, and so are the supply straps of section 14 and the bonding that
they assume. Each die is laid out anew, so its GDS, netlist, abstract,
parasitics and timing models are new, and the hand-off views of each are
written by ``make views`` with ``CHECK_BUILD`` set to its build's
``straps/`` folder, which ``make signoff`` runs.

Two rules of the interface specification now hold on every part. A start
takes the groups of the run mask held in one cycle, the old mask or the
new one, whatever the edge of a CONTROL write around it (interface
specification, section 9.2), and SEC_COUNT counts the corrected line that
parks a group with an illegal opcode (section 3.6). A test program that
relied on either fault must be corrected.

scan_en is timed in shift as the tester input that section 6 describes,
with 18 ns of delay against clk, so the scan sequence is unchanged.

The builds and checks of the three parts are listed in the following
table.

+----------------------------+--------------------------------------------------+------------------------------------+
| Target                     | Work                                             | Results                            |
+============================+==================================================+====================================+
| make r14_straps,           | the part's patched sources, the flow's stages,   | ``build/ixworth_seq_r14`` (r22,    |
| r22_straps, r32_straps     | the supply straps, finish and GDS                | r32), straps in ``straps/``        |
+----------------------------+--------------------------------------------------+------------------------------------+
| make signoff_1_4,          | the die, its whole sign-off and every project    | ``build/signoff/r14`` (r22, r32),  |
| signoff_2_2, signoff_3_2   | check, with the supply source check, the fill    | ``build/r14`` (r22, r32)           |
|                            | comparison and the seal ring check               |                                    |
+----------------------------+--------------------------------------------------+------------------------------------+
| make r14_check_seal_ring,  | the kit's sealring table on the whole GDS, and   | ``build/r14/seal_ring`` (r22, r32) |
| r22_check_seal_ring,       | on its four corners cut out against the same     |                                    |
| r32_check_seal_ring        | cuts of the kit's seal ring alone                |                                    |
+----------------------------+--------------------------------------------------+------------------------------------+
| make drc_extra_r14,        | the kit's extra DRC rules on the die's GDS, in a | ``build/r14/drc_extra`` (r22, r32) |
| drc_extra_r22,             | run of its own                                   |                                    |
| drc_extra_r32              |                                                  |                                    |
+----------------------------+--------------------------------------------------+------------------------------------+
| make signoff               | the 1.0 die, the three parts side by side, and   | all of the above                   |
|                            | the three sign-offs side by side with their      |                                    |
|                            | project checks                                   |                                    |
+----------------------------+--------------------------------------------------+------------------------------------+

The sign-off configurations are ``signoff/ixworth_seq_r14.toml``,
``ixworth_seq_r22.toml`` and ``ixworth_seq_r32.toml``, with the locked
limits of each part.

The kit's DRC deck judges some rules over the whole layout it is given:
Seal.n wants the EdgeSeal ring inside a closed Passiv ring, and the global
density rules take the layout's area. A DRC run on an area cut out of the
die's GDS breaks the Passiv ring, so Seal.n marks the seal ring's EdgeSeal
shapes in the cut, the corner steps among them, and the densities are
those of the cut; the kit's seal ring alone, cut the same way, carries the
same Seal.n markers. Judge these rules on the whole GDS, as the sign-off
and ``make seal_ring`` do; on the whole GDS of each part, Seal.n has no
marker (``runs/seal_ring.rst``).

