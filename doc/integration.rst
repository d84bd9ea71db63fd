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
SG13G2 with the kit's standard cells, two SRAM types and I/O cells. The die
is 3.016 mm square. The pad order of each edge, from its start, is
given by ``pads(IO_WEST)``, ``pads(IO_EAST)``, ``pads(IO_SOUTH)`` and
``pads(IO_NORTH)`` in ``flow/settings.tcl``, which the floorplan script
places as written and the floorplan check holds.

2 Views
=======

``make views`` builds the hand-off views from the finished layout into
``build/ixworth_seq/views/``. They are listed in the following table.

+-------------------+---------------------------------------------------------+
| View              | Content                                                 |
+===================+=========================================================+
| GDS               | merged layout with standard cells, SRAMs, pads, bond    |
|                   | pads, fill and seal ring                                |
+-------------------+---------------------------------------------------------+
| LEF               | abstract of the die with its bond-pad pins              |
+-------------------+---------------------------------------------------------+
| Liberty           | timing model at the slow, typical and fast corners,     |
|                   | each written in a session of its own                    |
+-------------------+---------------------------------------------------------+
| netlist           | Verilog of the final layout, physical cells removed     |
+-------------------+---------------------------------------------------------+
| SPEF              | parasitics extracted from the final layout              |
+-------------------+---------------------------------------------------------+
| SDC               | the constraints of the three modes                      |
+-------------------+---------------------------------------------------------+

3 Supplies and power
====================

The core runs from VDD at 1.2 V (1.08 V at the slow corner) through five VDD
and five VSS pads, one pair or more on each edge, and the pad ring from
IOVDD and IOVSS through four pads each. Every supply pad must be bonded,
because the static drop limit of 1.6 % at full load assumes all ten core
pads. Full load (all groups running, every channel toggling and a fail
logged in every cycle) is the bench's workload run; idle and one-group
power are limited to 15 % and 40 % of it.

4 Clocks and board timing
=========================

The card supplies the core clock on ``clk`` at 87.5 MHz. Drive codes leave
with the forwarded clock of their side (``fclk_w`` for groups 0 and 1,
``fclk_e`` for groups 2 and 3) and are timed for a 4.6 ns output delay into
a 5 pF load. The card returns the sampled levels with ``rclk_w`` and
``rclk_e`` at the same rate and any phase, within 5.1 ns of that clock. SPI
runs at up to 25 MHz with 18 ns outside in each direction. ``start``,
``halt``, ``rst_n`` and ``fail`` are asynchronous.

5 Start-up
==========

``rst_n`` must be held low for at least 4 cycles of ``clk``. After reset the
host enables the returned-clock FIFOs and runs the calibration of the
interface specification (section 5.3) once, which sets each group's FIFO
offset and the common TAP. The FIFOs are never restarted by a start or halt,
so the calibration holds until the returned clocks stop or the FIFOs are
disabled. Programs are then loaded through SPI and started with the
``start`` pin or the ``COMMAND`` register.

6 Test
======

With ``test_mode`` high the chip is in scan test: eight chains borrow
channel pads (chain ``i`` in on ``sample_g<i/2>[i%2]``, out on
``drive_g<i/2>[i%2]``), ``scan_en`` shifts, and every clock runs from
``clk``. Scan is launch-on-capture at 25 MHz shift. Resets are held inactive
in scan test, so patterns do not cover the reset paths, and captures across
the functional clock-domain crossings must be masked. The memory BIST runs
through SPI (``COMMAND.bist``, results in ``BIST_RESULT``) and leaves every
tested word at zero.

7 Status
========

The die passed the whole sign-off run at commit ``7d0dac9``, with the kit's
extra DRC rules left out, and its RTL is frozen. The figures of that run,
what was not run and the known weaknesses stand in the README, and any item
left open in ``signoff/pending``.
