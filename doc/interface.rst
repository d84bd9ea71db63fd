.. ===========================================================================
.. interface.rst    ports, registers and behaviour of Ixworth-SEQ
.. ===========================================================================

=====================================
Ixworth-SEQ interface specification
=====================================

1 Overview
==========

Ixworth-SEQ is a test pattern sequencer for a pin-electronics card. Four
identical groups each run a vector program from their own 2048-line vector
memory and produce 2-bit drive codes for four tester channels, one vector per
core clock cycle. Each group compares the levels that the pin electronics
return with the expected levels of the same vector, counts fails and writes
one record per failing vector into its 512-record fail log. Match-wait lines
let the groups wait for a level and branch together. A serial peripheral
interface (SPI) loads programs and registers and reads results. A memory
built-in self test (BIST) checks all eight memories.

This document specifies what is seen at the pins and in the registers. All
cycle numbers count rising edges of the core clock ``clk``. ``D`` stands for
the sizing parameter ``REALIGN_DEPTH`` (24 in this design).

2 Pins
======

2.1 Signal pins
---------------

The 63 signal pins are listed in the following table. Channel ``c`` of group
``g`` drives ``drive_g<g>[2c+1:2c]`` and returns on ``sample_g<g>[c]``.

+---------------------+------+-----+---------------------------------------------+
| Pin                 | Bits | Dir | Function                                    |
+=====================+======+=====+=============================================+
| clk                 | 1    | in  | core clock, 87.5 or 100 MHz (section 10)    |
+---------------------+------+-----+---------------------------------------------+
| rst_n               | 1    | in  | chip reset, low active, asynchronous        |
+---------------------+------+-----+---------------------------------------------+
| drive_g0..drive_g3  | 8    | out | drive codes, SDR against fclk_w or fclk_e   |
+---------------------+------+-----+---------------------------------------------+
| fclk_w, fclk_e      | 1    | out | forwarded clock, west (g0, g1), east (g2,   |
|                     |      |     | g3)                                         |
+---------------------+------+-----+---------------------------------------------+
| sample_g0..sample_g3| 4    | in  | returned levels, against rclk_w or rclk_e   |
+---------------------+------+-----+---------------------------------------------+
| rclk_w, rclk_e      | 1    | in  | returned clock, same rate as clk, any phase |
+---------------------+------+-----+---------------------------------------------+
| spi_sck             | 1    | in  | SPI clock, at most 25 MHz, mode 0           |
+---------------------+------+-----+---------------------------------------------+
| spi_cs_n            | 1    | in  | SPI chip select, low active                 |
+---------------------+------+-----+---------------------------------------------+
| spi_mosi, spi_miso  | 1    | in, | SPI data                                    |
|                     |      | out |                                             |
+---------------------+------+-----+---------------------------------------------+
| start, halt         | 1    | in  | run triggers, asynchronous, rising edge     |
+---------------------+------+-----+---------------------------------------------+
| fail                | 1    | out | any group has failed since its last start   |
+---------------------+------+-----+---------------------------------------------+
| scan_en, test_mode  | 1    | in  | test controls, held low in functional use   |
+---------------------+------+-----+---------------------------------------------+

``start`` and ``halt`` are sampled through a synchronizer on ``clk``, so a
shorter pulse or gap can be lost or merged with the next. Each must stay high
for at least 2 ``clk`` cycles, and low for at least 2 ``clk`` cycles before
each rising edge.

2.2 Drive codes
---------------

Each channel's 2-bit drive code tells the pin electronics what to do in that
cycle. The codes are listed in the following table.

+------+-----------------------------------------+
| Code | Meaning                                 |
+======+=========================================+
| 00   | drive low                               |
+------+-----------------------------------------+
| 01   | drive high                              |
+------+-----------------------------------------+
| 10   | driver off (receive, or idle)           |
+------+-----------------------------------------+
| 11   | drive a high pulse that returns to zero |
+------+-----------------------------------------+

A group that is not running outputs ``10`` on all its channels. The drive
codes change on the rising edge of ``clk`` and leave the chip with the
forwarded clock of their side, so the card samples them with ``fclk_w`` or
``fclk_e``.

2.3 Test pins
-------------

With ``test_mode`` high the chip is in scan test. Scan chain ``i`` (0 to 7)
enters on ``sample_g<i/2>[i%2]`` and leaves on ``drive_g<i/2>[i%2]``;
``scan_en`` high shifts. The returned clocks and ``spi_sck`` are then
replaced by ``clk`` inside the chip. Capture is launch-on-capture, with two
``clk`` pulses at the core period while ``scan_en`` is low (see *Functional
and Structural Test Vectors*, section "Two techniques"). Every path of the
capture cycle is timed, the former crossings between clock domains included,
and no capture needs a mask (design specification, section 6.1). In
functional use both pins are held low.

3 Vector program
================

3.1 Vector line
---------------

A vector line is 64 bits wide: 56 data bits and 8 check bits. Its fields are
listed in the following table.

+---------+------------+-----------------------------------------------+
| Bits    | Field      | Meaning                                       |
+=========+============+===============================================+
| 15:0    | pin codes  | 4 bits a channel, channel c at [4c+3:4c]      |
+---------+------------+-----------------------------------------------+
| 19:16   | timeset    | index into the group's timeset table          |
+---------+------------+-----------------------------------------------+
| 23:20   | opcode     | flow control, section 3.4                     |
+---------+------------+-----------------------------------------------+
| 55:24   | operand    | opcode argument, operand bit k is line bit    |
|         |            | 24+k                                          |
+---------+------------+-----------------------------------------------+
| 63:56   | check bits | SEC-DED code, section 3.6                     |
+---------+------------+-----------------------------------------------+

3.2 Pin codes and timesets
--------------------------

The pin code of a channel gives its drive code, whether its returned level is
compared, and the expected level. The timeset table of each group has 16
entries of 8 bits. Entry ``t`` holds a 2-bit format for each channel, channel
``c`` at bits ``[2c+1:2c]``: 0 is NRZ, 1 is RZ, 2 is inverted NRZ and 3 is
off. The pin codes are listed in the following table.

+------+------+------------+------------+------------+------------+---------+
| Code | Name | NRZ        | RZ         | inverted   | off        | Compare |
+======+======+============+============+============+============+=========+
| 0    | 0    | 00         | 00         | 01         | 10         | no      |
+------+------+------------+------------+------------+------------+---------+
| 1    | 1    | 01         | 11         | 00         | 10         | no      |
+------+------+------------+------------+------------+------------+---------+
| 2    | L    | 10         | 10         | 10         | 10         | expect 0|
+------+------+------------+------------+------------+------------+---------+
| 3    | H    | 10         | 10         | 10         | 10         | expect 1|
+------+------+------------+------------+------------+------------+---------+
| 4-15 | X    | 10         | 10         | 10         | 10         | no      |
+------+------+------------+------------+------------+------------+---------+

A channel whose pin code is L or H is compared. It fails when its returned
level differs from the expected level. A vector fails when one or more of its
compared channels fail.

3.3 Fetch and the delay slot
----------------------------

A group reads one line per cycle. The read takes two cycles from the address
to the registered line, so the flow-control field of a line decides the
address of the line after the next one. The line that follows a flow-control
line in memory (its delay slot) is always executed. The next address is
computed, in the cycle in which line ``n`` is decoded, from line ``n`` and
from the address ``F`` of the line already being read (normally ``n+1``):

+--------+------+-------------------------------------------------------------+
| Opcode | Name | Next address after F, and effect                            |
+========+======+=============================================================+
| 0      | VEC  | F+1                                                         |
+--------+------+-------------------------------------------------------------+
| 1      | RPT  | the line is output operand[15:0]+1 times, then F+1          |
+--------+------+-------------------------------------------------------------+
| 2      | JMP  | operand[10:0]                                               |
+--------+------+-------------------------------------------------------------+
| 3      | LBEG | F+1. Loads loop counter k=operand[31:30] with operand[15:0] |
|        |      | and its start address with n+1                              |
+--------+------+-------------------------------------------------------------+
| 4      | LEND | counter k=operand[31:30] not zero: decrement it, next is    |
|        |      | its start address. Zero: F+1                                |
+--------+------+-------------------------------------------------------------+
| 5      | CALL | operand[10:0]. The return address becomes F+1               |
+--------+------+-------------------------------------------------------------+
| 6      | RET  | the return address                                          |
+--------+------+-------------------------------------------------------------+
| 7      | MWAIT| match-wait, section 3.5. Match: operand[10:0]; timeout: F+1 |
+--------+------+-------------------------------------------------------------+
| 8      | HALT | the line at F is output, then the group parks               |
+--------+------+-------------------------------------------------------------+
| 9      | MARK | F+1, and starts the calibration count (section 5.3)         |
+--------+------+-------------------------------------------------------------+
| 10-15  |      | illegal: the group parks with an error, section 3.7         |
+--------+------+-------------------------------------------------------------+

Addresses wrap from 2047 to 0. The rules give these sequences:

- A loop ``LBEG`` at line ``a`` with count ``c`` and ``LEND`` at line ``b``
  runs lines ``a+1`` to ``b+1`` exactly ``c+1`` times, and then goes on at
  ``b+2``. The body therefore has at least two lines. Loops nest through
  their counter numbers (four counters). A count of 0 runs the body once.
- A single vector is repeated with ``RPT``, not with a loop. A repeated
  line makes no memory access (section 6.1).
- ``CALL`` at line ``a`` with target ``t`` runs ``a+1``, then ``t`` onward;
  ``RET`` at line ``r`` runs ``r+1`` and then returns to ``a+2``. There is
  one return address. A second ``CALL`` before ``RET`` overwrites it and sets
  the status bit ``call_nested``. A start ends a ``CALL`` left without its
  ``RET``, so only a second ``CALL`` of the same run sets the bit.

A flow-control line placed in a delay slot is not an error. The next address
is then computed by the same rule with ``F`` being the target of the earlier
line. For example, ``JMP t`` at ``a`` with ``JMP u`` at ``a+1`` runs ``a``,
``a+1``, ``t``, ``u``, ``u+1``. ``LBEG`` in a delay slot loads its start
address with its own address plus one. A ``RPT`` line in a delay slot is
repeated as usual. An ``MWAIT`` or ``HALT`` in a delay slot acts from the
cycle in which it is decoded. The delay slot of a ``HALT`` runs under its own
opcode before the group parks: a ``RPT`` there repeats and an ``MWAIT`` waits,
and the group parks when that line ends. A ``HALT`` in the delay slot of a
``HALT`` is output, and the group then parks without its delay slot. Loop
counters, their start addresses and the return address are not cleared by a
reset or a start, so an ``LEND`` or ``RET`` must follow the ``LBEG`` or
``CALL`` that loads it in the same run; otherwise the next address is
undefined.

3.4 Vector output
-----------------

Each executed line gives one vector: its drive codes appear in the group's
output register one cycle after the line is decoded, and so on the pins after
the next rising edge of ``clk`` plus the pad delay. A running group never
leaves a gap: every cycle from its first vector to its last carries one
vector, including taken jumps, loop ends, calls, returns and repeats.

3.5 Match-wait
--------------

An ``MWAIT`` line is a vector like any other, but its compared channels give
a match result instead of fails. Its operand is given in the following table.

+---------------+-------------------------------------------------------------+
| Operand bits  | Meaning                                                     |
+===============+=============================================================+
| 10:0          | target address on a match                                   |
+---------------+-------------------------------------------------------------+
| 27:12         | timeout in cycles, 0 is no timeout                          |
+---------------+-------------------------------------------------------------+

When an ``MWAIT`` line is decoded the group starts to wait. It outputs the
line again every cycle and makes no memory access. Each such vector carries a
match-wait flag and a match-eligible bit through the realignment delay. When
its returned levels are compared, a vector with both bits set matches when
every compared channel equals its expected level. A flagged vector is never
counted as a fail, logged or counted in the vector count. Ordinary vectors
that return while the group waits are compared and logged as usual.

The sync unit decides, in every cycle, for each waiting group:

- A group whose bit in ``CONTROL.sync_mask`` is set takes part in the
  agreement. The taking-part groups branch together in the cycle in which
  all of them wait and all of them report a match. They time out together in
  the cycle in which all of them wait, one or more of them has reached its
  timeout, and they do not all match.
- A group whose bit is clear decides alone, on its own match and timeout.

In either case a match and a timeout in the same cycle give a match.

A group takes part in the agreement from the edge at which its first wait
vector is in the output register. A taking-part group that starts to wait
after the timeout of another has passed therefore outputs its wait vector
three times and times out with the others.

A group's timeout counts the cycles from the cycle in which it starts to
wait. With a timeout of ``T`` and no match, the wait vector is output exactly
``T + 2`` times, since the timeout passes through the same agreement stage as
a match (table below). When the wait ends (match or timeout), the line after the ``MWAIT``
line is output (the delay slot), followed by the target on a match or by the
line after the delay slot on a timeout. A timeout also sets the sticky status
bit ``wait_timeout``. When a wait ends, the match-eligible bit of every
vector of that group still in flight is cleared, so that no result of one
wait can end a later one. Groups that reach a match-wait at different times
therefore wait for each other; an early group repeats its wait vector until
the last one arrives and matches.

The match-wait latency is counted from the core register that first holds a
returned level (the sample register of section 5.2) to the output register
that holds the target's drive codes. It is exactly 5 cycles, against a limit
of 7, as listed in the following table.

+------+---------------------------------------------------------------+
| Edge | Register                                                      |
+======+===============================================================+
| 0    | matching level in the sample register                         |
+------+---------------------------------------------------------------+
| 1    | group match                                                   |
+------+---------------------------------------------------------------+
| 2    | agreement, broadcast to the waiting groups                    |
+------+---------------------------------------------------------------+
| 3    | target address taken by the vector memory                     |
+------+---------------------------------------------------------------+
| 4    | target line registered                                        |
+------+---------------------------------------------------------------+
| 5    | target drive codes in the output register                     |
+------+---------------------------------------------------------------+

Because a wait vector output at edge ``d`` is compared with the sample
register at edge ``d + TAP`` (section 5.3), a testbench measures the latency
at the pins as the edge of the target's drive codes minus ``d_m + TAP``, where
``d_m`` is the output edge of the last group's first matching wait vector.

3.6 SEC-DED code
----------------

The check bits are an extended Hamming code over the 56 data bits. Data bit
``j`` (line bit ``j``) takes code position ``p(j)``, the ``(j+1)``-th number
in 1, 2, 3, ... that is not a power of two (so ``p(0)=3``, ``p(1)=5``,
``p(55)=62``). Check bit ``i`` (0 to 6, line bit ``56+i``) is the XOR of the
data bits whose position has bit ``i`` set. Check bit 7 (line bit 63) is the
XOR of the other 63 bits. On a read, the syndrome ``s`` is the XOR of the
recomputed and stored check bits 0 to 6, and ``e`` the XOR of all 64 bits:

+----------------+-----------+-------------------------------------------------+
| s              | e         | Action                                          |
+================+===========+=================================================+
| 0              | 0         | no error                                        |
+----------------+-----------+-------------------------------------------------+
| any            | 1         | single error: data bit with position s is       |
|                |           | inverted (none if s is 0 or a power of two);    |
|                |           | ``SEC_COUNT`` counts one                        |
+----------------+-----------+-------------------------------------------------+
| not 0          | 0         | double error: the group parks with an error     |
+----------------+-----------+-------------------------------------------------+

The code is applied to every line that a group decodes. A repeated or waiting
line is counted once. ``VEC_WRITE`` computes the check bits; ``VEC_WRITE_RAW``
stores all 64 bits as given, to insert errors.

3.7 Error park
--------------

A double error or an illegal opcode in a decoded line parks the group with an
error. That line is not output. The output register shows ``10`` from the
edge ``p`` at which the line would have appeared, so the last vector is at
``p-1``. The group drains for ``D + 4`` cycles from edge ``p``, one cycle more
after its last vector than after a halt. ``GSTATUS`` shows the cause. The
next start clears it. With ``CONTROL.fail_on_error`` set, the error also
raises the fail pin (section 4.4).

4 Run control
=============

4.1 Start
---------

A start comes from a rising edge of the ``start`` pin or from ``COMMAND.start``.
It starts every group whose bit in ``CONTROL.run_mask`` is set, at the
address in its ``START_ADDR``, all in the same cycle. A start clears the
group's vector count, fail counters, fail log count, ``SEC_COUNT``,
``CAL_DELAY`` and sticky status bits. A group that is already running is not
restarted.

A start is held pending while any group is draining, while any memory access
through SPI is in progress, or while any group is in a soft reset. No memory
access is accepted while a start is pending. When nothing holds it, all the
groups in the run mask start in the same cycle. A start during BIST is
ignored. With the chip idle, the first vector of a start from the pin is in
the output register 8 cycles after the edge at which the synchronizer first
samples ``start`` high. A ``COMMAND.start`` that the port executes in the
cycle ending at edge ``m`` acts as a pin edge first sampled at ``m-1``, so its
first vector is at ``m+7``. A start held by a memory access that the port
executes in the cycle ending at edge ``m`` puts its first vector in the output
registers at ``m+11``.

4.2 Halt, park and drain
------------------------

A rising edge of the ``halt`` pin or ``COMMAND.halt`` stops every running
group. With a pin halt first sampled high at edge ``e``, the vector in the
output register at edge ``e+4`` is the last one, and the outputs show ``10``
from edge ``e+5``. A ``COMMAND.halt`` that the port executes in the cycle
ending at edge ``m`` acts as a pin edge first sampled at ``m-1``, so the last
vector is at ``m+3``. A ``HALT`` line stops its group after its delay slot. A
halt and a start that reach the sync unit in the same cycle give a halt, and
the start is dropped. A halt also drops a start that is still pending
(section 9.2).

After its last vector a group drains for ``D + 4`` cycles (one more after an
error park, section 3.7), until every vector in flight has been compared and
logged. It is busy while it runs and while it drains, and parked after that.
A parked group makes no memory access and its root clock gate is closed.

4.3 Busy rule
-------------

Both memories of a group are single-port, so an SPI memory access or a write
to a group register is refused with status ``BUSY`` while:

- the group runs or drains, or is in a soft reset,
- a start is pending,
- a BIST request has been accepted, until the guard cycle after BIST ends.

An accepted memory access opens the group's root gate for its duration. A
start that arrives during it is pending until it completes (section 4.1).

4.4 Fail pin
------------

``fail`` is high when any group whose bit in ``CONTROL.fail_mask`` is clear
has a nonzero fail count, or has its error bit (``STATUS[8+g]``, section 3.7)
set while ``CONTROL.fail_on_error`` is set. It is registered on ``clk`` and
falls at the start of the groups concerned, one cycle before their first
vector. It is an asynchronous output. ``STATUS[16]`` reads the same register.

The register takes the fail counts and the mask as they stand in the cycle
before, so the pin moves one edge after either of them changes. A failing
vector that is in the output register from edge ``d`` is counted at edge
``c = d + TAP + 2``, two edges after its levels reach the sample register
(section 5.3), one after its compare result is registered. When it takes the group's fail count from 0 to 1, the pin
rises at edge ``c+1`` if the group's mask bit is clear. A ``CONTROL`` write
that the port executes in the cycle ending at edge ``m`` loads the mask at
edge ``m`` and moves the pin at edge ``m+1``.

With the port idle, the port executes a request in the third cycle after
the first rising edge of ``clk`` that follows the rising ``spi_sck`` edge at
which the request is sent: bit 103 for a write, bit 23 for a read (section
9.4). Counting that first edge as the first, ``m`` is the fourth edge and
the pin moves at the fifth. Where the two edges lie too close for the
request's synchronizer, every count starts one edge later.

The mask leaves every other function as it is: the masked group's fail
counters, fail log, ``LOG_COUNT``, vector count and run control go on and
read through their registers. A group's mask bit set while its count is
nonzero, with no unmasked group failing, lowers the pin at ``m+1``, and the
bit cleared raises it at ``m+1``. With every mask bit clear, which is the
reset value, the pin and ``STATUS[16]`` behave as in release 1.0.

Release 1.2 adds ``CONTROL.fail_on_error`` (bit 16, reset 0 on ``rst_n``). A
group that parks with an error (section 3.7) outputs no more vectors and
counts no more fails, so with the bit clear a card that watches only
``fail`` reads that run as a pass. With the bit set, a group's error bit acts
on the pin exactly as a nonzero fail count does, subject to the same mask
bit:

- The error bit of group ``g`` is set at the edge ``p`` that ends the cycle
  in which the line with the error is decoded, the edge from which the
  group's output register shows ``10`` in place of that line (section 3.4).
  The pin's register takes it at edge ``p+1``, as it takes a count at
  ``c+1``, so the pin rises at ``p+1`` when the group's mask bit is clear
  and no other cause holds it high already.
- A ``CONTROL`` write that the port executes in the cycle ending at edge
  ``m`` loads the bit at ``m`` and moves the pin at ``m+1``. Setting it
  while an unmasked group is parked with an error raises the pin; clearing
  it while that is the only cause lowers it. A mask bit set or cleared
  moves the error term of its group at ``m+1`` in the same way.
- A start of the group clears its error bit at the edge at which it clears
  the counts, so the pin falls at a start as before. A soft reset of the
  group clears the error bit with its counters and status (section 8).
- A group parked with an error may also have a nonzero count from vectors
  before the park. Either cause holds the pin high.

With ``fail_on_error`` clear, which is the reset value, the pin and
``STATUS[16]`` behave as in release 1.1. Bit 16 read 0 and did nothing in
releases 1.0 and 1.1, so host software writes it as 0 unless it wants the
error term.

5 Compare
=========

5.1 Pipeline
------------

Each vector's expect, compare enable, valid, match-wait flag and
match-eligible bits follow its drive codes through a realignment delay of
``D`` stages. The compare takes them from the stage that the group's ``TAP``
register selects.

5.2 Sample path
---------------

The sampled levels of each side are captured on the returned clock's rising
edge and written into a 16-entry FIFO in that clock's domain, which is read
every ``clk`` cycle into each group's sample register. The FIFO of a side
runs while its bit in ``CONTROL`` is set; it starts when the bit is set and
never restarts on a start, park or halt of a group. Each group reads the FIFO
at its own offset ``FIFO_OFFSET`` (3 to 13 entries, reset 8) behind the
writer, applied when the side's FIFO starts. The sample register reads 0
while its side is stopped or not yet started. The latency from the pins to
the sample register is constant while the FIFO runs, whatever the phase of
the returned clock. Until the writer has filled the entries up to a group's
offset, the first reads after a start return levels of no defined cycle, so
calibration and programs begin at least 16 cycles after a side starts.

5.3 Tap and calibration
-----------------------

``TAP`` (1 to ``D``) is the number of cycles from the output register edge
``d`` of a vector to the edge at which its returned levels are in the sample
register. A ``MARK`` line starts the group's calibration count at its own
output edge ``d``; the count stops at the first edge ``e`` at which the
sample register holds 1 on channel 0, and ``CAL_DELAY`` then reads ``e - d``.
The count holds at 63, and ``calibration done`` is still set when the 1
arrives. A later ``MARK`` starts the count again and clears ``calibration
done``. The count also stops when the group parks; ``CAL_DELAY`` then keeps
the count reached and ``calibration done`` stays clear.

The calibration after reset is:

1. Set the side enables with every ``FIFO_OFFSET`` at 8.
2. In each group, run a program that drives channel 0 low for at least 24
   cycles, then a ``MARK`` line that drives it high, then a ``HALT``. The
   card returns the driven level. Read each group's ``CAL_DELAY``.
3. Let ``M`` be the largest ``CAL_DELAY``. Clear the side enables, set each
   group's ``FIFO_OFFSET`` to ``8 + M - CAL_DELAY`` (at most 13), and set
   the side enables again.
4. Set every ``TAP`` to ``M``, run the calibration program again and check
   that every ``CAL_DELAY`` now reads ``M``. A side whose FIFO restarted one
   cycle off reads ``M`` plus or minus one, and step 3 is repeated for it.

If ``M`` exceeds ``D`` or an offset would exceed 13, the card's round trip is
outside the range of the chip, and the calibration has failed.

The levels that belong to one output cycle then reach every group's sample
register in the same cycle, so agreements compare levels of one vector cycle.
The FIFOs never restart afterwards, so the calibration holds.

5.4 Fail count and log
----------------------

Every valid vector without the match-wait flag is compared and counted. The
vector count (28 bits) is the number of such vectors since the start, and
wraps to 0 after ``2^28`` vectors (about 3.07 s at 87.5 MHz). Each channel
has a 16-bit fail counter that saturates at 65535. Each failing vector writes
one record into the fail log, at the next free address from 0:

+--------+---------------------------------------------------+
| Bits   | Field                                             |
+========+===================================================+
| 31:4   | vector count of the failing vector (0 = first)    |
+--------+---------------------------------------------------+
| 3:0    | fail bit of each channel, channel c at bit c      |
+--------+---------------------------------------------------+

After 512 records the log is full: ``LOG_COUNT`` stays 512, the next
failing vector sets ``log_overflow`` (its record is lost), and the counters go
on.

6 Memories and BIST
===================

6.1 Memory use
--------------

A running group reads its vector memory once for each new line. A repeated
line and a waiting line make no access, and a parked group makes none to
either memory. The fail log is written once for each failing vector.

6.2 BIST
--------

``COMMAND.bist`` starts a March C- test (write 0 up; read 0 and write 1 up;
read 1 and write 0 up; read 0 and write 1 down; read 1 and write 0 down;
read 0 down) of all eight memories at once, on addresses 0 to
``BIST_WORDS`` (at most 511 for the fail logs). It is accepted only when
every group is parked, no start is pending and no access is in progress;
otherwise the write is refused with ``BUSY``. While it runs, the start pin
and ``COMMAND.start`` are ignored and memory accesses are refused. It ends
with ``STATUS.bist_done`` set (a new BIST clears it when it starts), each memory's result in ``BIST_RESULT``, and
every tested word 0. Programs must be loaded again afterwards.

7 SPI port
==========

7.1 Frame
---------

The port is an SPI slave with mode 0 clock polarity, most significant bit
first. MOSI is sampled on the rising edge of ``spi_sck``. MISO changes after
the rising edge and is sampled by the host on the next rising edge, so each
direction has a full period of 40 ns for its 18 ns outside. The host samples
MISO bit ``k`` at the rising edge at which the port takes MOSI bit ``k``. A
frame is exactly 104 bits with ``spi_cs_n`` low, as listed in the following
table. ``spi_cs_n`` must stay high for at least 100 ns between frames.

+---------+------------------------------+-------------------------------------+
| Bits    | MOSI                         | MISO                                |
+=========+==============================+=====================================+
| 0-7     | command                      | 0                                   |
+---------+------------------------------+-------------------------------------+
| 8-23    | address                      | 0                                   |
+---------+------------------------------+-------------------------------------+
| 24-31   | ignored                      | 0                                   |
+---------+------------------------------+-------------------------------------+
| 32-39   | ignored                      | status byte                         |
+---------+------------------------------+-------------------------------------+
| 40-103  | write data, 64 bits          | read data, 64 bits                  |
+---------+------------------------------+-------------------------------------+

A frame that ``spi_cs_n`` ends early is ignored, and the next frame starts
afresh at the next falling edge of ``spi_cs_n``. A write takes effect after
its last bit. Its status is returned in the next complete frame.

7.2 Commands
------------

The command byte selects the operation, as listed in the following table.
Data fields are right-aligned in the 64 data bits.

+-----------+---------------+---------+-------------------------------------------+
| Command   | Name          | Address | Data                                      |
+===========+===============+=========+===========================================+
| 0x01      | REG_WRITE     | register| [31:0] written                            |
+-----------+---------------+---------+-------------------------------------------+
| 0x02      | REG_READ      | register| [31:0] read                               |
+-----------+---------------+---------+-------------------------------------------+
| 0x10+g    | VEC_WRITE     | line    | [55:0] written, check bits computed       |
+-----------+---------------+---------+-------------------------------------------+
| 0x14+g    | VEC_WRITE_RAW | line    | [63:0] written as given                   |
+-----------+---------------+---------+-------------------------------------------+
| 0x18+g    | VEC_READ      | line    | [63:0] read, check bits included          |
+-----------+---------------+---------+-------------------------------------------+
| 0x1C+g    | LOG_READ      | record  | [31:0] read                               |
+-----------+---------------+---------+-------------------------------------------+

7.3 Status byte
---------------

Bits 7:4 of the status byte give the outcome of the write in the previous
complete frame (0 if that frame was not a write). Bits 3:0 give the outcome
of this frame's read (0 for a write frame). The codes are listed in the
following table.

+------+-----------+------------------------------------------------------------+
| Code | Name      | Meaning                                                    |
+======+===========+============================================================+
| 0    | NONE      | no operation to report                                     |
+------+-----------+------------------------------------------------------------+
| 1    | OK        | done                                                       |
+------+-----------+------------------------------------------------------------+
| 2    | BUSY      | refused by the busy rule, section 4.3                      |
+------+-----------+------------------------------------------------------------+
| 3    | NOT_READY | nothing was done, because the core logic had not left      |
|      |           | reset (section 8) or the request was not sent (section     |
|      |           | 9.4)                                                       |
+------+-----------+------------------------------------------------------------+
| 4    | BAD       | unknown command, or an address outside the range           |
+------+-----------+------------------------------------------------------------+

Read data is 0 unless the read status is ``OK``. An unknown command is
answered ``BAD`` in bits 3:0 of its own frame and has no effect. An address
outside the range is ``BAD``, also where the busy rule applies. The first
frame after ``rst_n`` reports ``NONE`` in bits 7:4. A ``COMMAND.start`` write
during BIST is answered ``OK`` and ignored.

7.4 Registers
-------------

Registers are 32 bits wide, and unused bits read 0. Global registers are
listed in the following table.

+--------+------------+------+-------------------------------------------------+
| Address| Name       | Type | Bits                                            |
+========+============+======+=================================================+
| 0x0000 | ID         | RO   | 0x49585351                                      |
+--------+------------+------+-------------------------------------------------+
| 0x0001 | CONTROL    | RW   | [0] west FIFO enable, [1] east FIFO enable,     |
|        |            |      | [7:4] run_mask, [11:8] sync_mask,               |
|        |            |      | [15:12] fail_mask, [16] fail_on_error           |
|        |            |      | (section 4.4), reset 0                          |
+--------+------------+------+-------------------------------------------------+
| 0x0002 | COMMAND    | WO   | [0] start, [1] halt, [2] bist, [7:4] soft reset |
|        |            |      | of groups 0 to 3; reads 0                       |
+--------+------------+------+-------------------------------------------------+
| 0x0003 | STATUS     | RO   | [3:0] running, [7:4] draining, [11:8] error,    |
|        |            |      | [12] start pending, [13] bist running,          |
|        |            |      | [14] bist_done, [15] bist fail, [16] fail pin,  |
|        |            |      | [17] west FIFO running, [18] east FIFO running  |
+--------+------------+------+-------------------------------------------------+
| 0x0004 | BIST_RESULT| RO   | [3:0] vector memory fail of groups 0 to 3,      |
|        |            |      | [7:4] fail-log memory fail                      |
+--------+------------+------+-------------------------------------------------+
| 0x0005 | BIST_WORDS | RW   | [10:0] last address tested, reset 2047          |
+--------+------------+------+-------------------------------------------------+

The group registers of group ``g`` start at ``0x0100 + 0x40*g`` and are
listed in the following table. Writes to them follow the busy rule.

+--------+------------+------+-------------------------------------------------+
| Offset | Name       | Type | Bits                                            |
+========+============+======+=================================================+
| 0x00   | START_ADDR | RW   | [10:0], reset 0                                 |
+--------+------------+------+-------------------------------------------------+
| 0x01   | TAP        | RW   | [4:0], 1 to D, reset 8                          |
+--------+------------+------+-------------------------------------------------+
| 0x02   | FIFO_OFFSET| RW   | [3:0], 3 to 13, reset 8                         |
+--------+------------+------+-------------------------------------------------+
| 0x03   | GSTATUS    | RO   | [1:0] state (0 parked, 1 running, 2 draining),  |
|        |            |      | [2] waiting, [3] double error, [4] illegal      |
|        |            |      | opcode, [5] call_nested, [6] wait_timeout,      |
|        |            |      | [7] log_overflow, [8] calibration done          |
+--------+------------+------+-------------------------------------------------+
| 0x04   | VEC_COUNT  | RO   | [27:0]                                          |
+--------+------------+------+-------------------------------------------------+
| 0x05   | FAIL_01    | RO   | [15:0] channel 0, [31:16] channel 1             |
+--------+------------+------+-------------------------------------------------+
| 0x06   | FAIL_23    | RO   | [15:0] channel 2, [31:16] channel 3             |
+--------+------------+------+-------------------------------------------------+
| 0x07   | SEC_COUNT  | RO   | [15:0], saturating                              |
+--------+------------+------+-------------------------------------------------+
| 0x08   | CAL_DELAY  | RO   | [5:0]                                           |
+--------+------------+------+-------------------------------------------------+
| 0x09   | LOG_COUNT  | RO   | [9:0], records written                          |
+--------+------------+------+-------------------------------------------------+
| 0x10+t | TIMESET t  | RW   | [7:0], reset 0                                  |
+--------+------------+------+-------------------------------------------------+

A write of a value outside a register's range is stored as given; a ``TAP``
of 0 acts as 1 and one above ``D`` acts as ``D``. A write to a read-only
register, and any other address, is ``BAD``. A ``COMMAND`` write that asks
for BIST when BIST may not start, or for a soft reset during or together with
BIST, is refused whole with ``BUSY``, and so is a ``BIST_WORDS`` write during
BIST. ``STATUS[17]`` and ``STATUS[18]`` are set once the side's FIFO is being
read, a few cycles after its enable bit is set.

8 Resets
========

Every clock domain is reset by ``rst_n`` low, asserted at once and released
through its own synchronizer. ``rst_n`` must stay low for at least 4 cycles of
``clk``. In scan test (``test_mode`` high) every synchronized reset is held
inactive. The table lists what a reset of one domain
alone does.

+--------------------+--------------------------------------------------------+
| Reset              | Effect                                                 |
+====================+========================================================+
| rst_n              | everything, registers to their reset values; programs  |
|                    | in memory are kept                                     |
+--------------------+--------------------------------------------------------+
| spi_cs_n high      | the SPI shift logic only; a frame cut short is         |
| during a frame     | ignored, nothing else changes                          |
+--------------------+--------------------------------------------------------+
| group soft reset   | the group parks at once without draining, its vectors  |
| (COMMAND[7:4])     | in flight are dropped and its counters and status      |
|                    | cleared; its registers and memories are kept           |
+--------------------+--------------------------------------------------------+
| returned clock     | the side's FIFO stops being written and its groups     |
| stops              | keep reading its last 16 entries, so compares fail;    |
|                    | clear the side enable, restart the clock, set it again |
|                    | and calibrate                                          |
+--------------------+--------------------------------------------------------+

No port accepts a transfer while the logic behind it is in reset:

- A frame that ends while ``rst_n`` is low is ignored and reads 0 on MISO.
- The SPI shift logic leaves reset only at a falling edge of ``spi_cs_n``.
  After ``rst_n`` rises in the middle of a frame, the rest of that frame is
  ignored, even though ``spi_cs_n`` stays low.
- A memory access or group register write during a soft reset is ``BUSY``.
- The sample register of a side reads 0 until its FIFO has started.

A frame that starts after ``rst_n`` rises is answered normally while ``clk``
runs, since the core logic leaves reset within 4 cycles of ``clk``, long
before the frame sends its request. With ``clk`` stopped the core logic stays
in reset, and the frame is answered ``NOT_READY`` and has no effect.

9 Requests that meet
====================

Requests from the pins, the SPI port, the groups and the BIST controller can
meet on one memory, register or group. The tables of this section give the
outcome of each such meeting, or state that the order is free and what the
host must do. Cycles are cycles of ``clk``. The last column names the section
that already states the rule and the testbench run (``test=NAME``) that
shows the outcome on the RTL. "none" marks an outcome that no testbench run
checks.

9.1 SPI port and groups
-----------------------

Meetings between SPI requests and the groups or the BIST controller are
listed in the following table.

+--------------------------+----------------------------------------------+--------------------+
| Requests                 | Outcome                                      | Stated in, run     |
+==========================+==============================================+====================+
| Memory access to a group | Refused with BUSY, without effect. The       | 4.3, test=spi_busy |
| that runs, drains or is  | group's fetches and fail-log writes are      |                    |
| in a soft reset, while a | never delayed.                               |                    |
| start is pending, or     |                                              |                    |
| during BIST              |                                              |                    |
+--------------------------+----------------------------------------------+--------------------+
| Write of START_ADDR,     | Refused with BUSY, so a group runs with the  | 4.3, test=spi_busy |
| TAP, FIFO_OFFSET or      | values held at its start.                    |                    |
| TIMESET of a busy group  |                                              |                    |
+--------------------------+----------------------------------------------+--------------------+
| Write of a register that | Cannot meet. These registers are read-only   | 7.4                |
| a group updates          | and the write is answered BAD without        |                    |
| (GSTATUS, VEC_COUNT,     | effect. Only a start or a soft reset clears  |                    |
| FAIL_01, FAIL_23,        | them, and a count at the edge of the clear   |                    |
| SEC_COUNT, CAL_DELAY,    | is lost.                                     |                    |
| LOG_COUNT) or of STATUS  |                                              |                    |
+--------------------------+----------------------------------------------+--------------------+
| Read of a counter or     | Reads are never refused. All bits of a       | test=spi_busy      |
| status bit in the cycle  | register are taken at the clk edge at which  | reads STATUS while |
| in which it changes      | the port executes the read, and a count made | running            |
|                          | at that edge is not included. Registers read |                    |
|                          | in different frames come from different      |                    |
|                          | edges, so a consistent set of counts is read |                    |
|                          | after the group has parked (GSTATUS state    |                    |
|                          | 0).                                          |                    |
+--------------------------+----------------------------------------------+--------------------+
| Vector write and a start | The order is free. A start that the sync     | 4.1, 4.3,          |
| that arrive together     | unit sees before the port executes the write | test=spi_busy (4   |
|                          | makes the write BUSY, and the run uses the   | of 6 writes BUSY,  |
|                          | old line. A start that comes after the write | 2 of 6 starts      |
|                          | is accepted is held until the access ends    | held)              |
|                          | and then runs with the new line. The host    |                    |
|                          | reads the write status in the next frame     |                    |
|                          | before it relies on the line.                |                    |
+--------------------------+----------------------------------------------+--------------------+
| COMMAND.bist while a     | The whole COMMAND write is refused with      | 6.2, test=spi_busy |
| group runs, drains or is | BUSY.                                        |                    |
| in a soft reset, or a    |                                              |                    |
| start is pending         |                                              |                    |
+--------------------------+----------------------------------------------+--------------------+
| BIST and a memory access | Cannot meet in flight, since the port        | 4.3, 6.2, 7.4,     |
|                          | executes one request at a time. From the     | test=spi_busy      |
|                          | acceptance of BIST to the guard cycle after  |                    |
|                          | it, memory accesses, group register writes   |                    |
|                          | and BIST_WORDS writes are refused with BUSY, |                    |
|                          | and register reads are served.               |                    |
+--------------------------+----------------------------------------------+--------------------+
| BIST and a start from    | A start that the sync unit has seen when the | 6.2, 7.3,          |
| the pin or COMMAND.start | port executes the COMMAND write makes the    | test=bist,         |
|                          | write BUSY, and the start runs. A start      | test=spi_busy      |
|                          | after that, up to the end of BIST, is        |                    |
|                          | dropped without a status (COMMAND.start is   |                    |
|                          | answered OK). A COMMAND write with both bits |                    |
|                          | starts BIST and drops the start.             |                    |
+--------------------------+----------------------------------------------+--------------------+
| Halt from the pin or     | No group runs, so the groups see no effect.  | none               |
| COMMAND.halt during BIST | The halt drops a start that is pending.      |                    |
| or a memory access       |                                              |                    |
+--------------------------+----------------------------------------------+--------------------+

9.2 Run control
---------------

Meetings of starts, halts and soft resets are listed in the following table.

+--------------------------+----------------------------------------------+--------------------+
| Requests                 | Outcome                                      | Stated in, run     |
+==========================+==============================================+====================+
| Start pin and            | One start.                                   | none               |
| COMMAND.start, or a      |                                              |                    |
| start while another is   |                                              |                    |
| pending                  |                                              |                    |
+--------------------------+----------------------------------------------+--------------------+
| Start and halt in the    | A halt. The start is dropped and no group    | 4.2                |
| same cycle, from the     | starts.                                      |                    |
| pins, from COMMAND or    |                                              |                    |
| from one COMMAND write   |                                              |                    |
| with both bits           |                                              |                    |
+--------------------------+----------------------------------------------+--------------------+
| Halt after a start that  | A halt that reaches the sync unit while a    | 4.2 for the same   |
| has not yet been passed  | start is pending drops it. With both from    | cycle              |
| to the groups            | the pins and nothing holding the start, a    |                    |
|                          | halt first sampled at the same edge as start |                    |
|                          | or up to 2 edges later starts no group. One  |                    |
|                          | sampled 3 edges later starts the groups of   |                    |
|                          | the run mask, which clears their counters,   |                    |
|                          | and stops them before their first vector,    |                    |
|                          | after which they drain. A later one acts as  |                    |
|                          | in section 4.2.                              |                    |
+--------------------------+----------------------------------------------+--------------------+
| Start while a group of   | That group goes on and is not restarted. The | 4.1                |
| the run mask runs        | other groups of the mask start.              |                    |
+--------------------------+----------------------------------------------+--------------------+
| Start while any group    | The start is pending (STATUS[12]) and then   | 4.1, test=spi_busy |
| drains, during an        | starts all groups of the run mask in the     |                    |
| accepted memory access,  | same cycle. After a drain the first vector   |                    |
| or from a COMMAND write  | is in the output registers 5 cycles after    |                    |
| with soft reset bits to  | the drain's last edge.                       |                    |
| the end of the soft      |                                              |                    |
| reset                    |                                              |                    |
+--------------------------+----------------------------------------------+--------------------+
| CONTROL write (run_mask) | The order is free. CONTROL is never refused, | none               |
| while a start is pending | and the start takes the run mask held in the |                    |
|                          | cycle in which it is passed to the groups.   |                    |
|                          | The host writes CONTROL before it gives the  |                    |
|                          | start, or waits for STATUS[12] low.          |                    |
+--------------------------+----------------------------------------------+--------------------+
| COMMAND.start with soft  | Both, in this order: the soft reset acts,    | none               |
| reset bits in one write  | and the start reaches the groups 3 cycles    |                    |
|                          | later.                                       |                    |
+--------------------------+----------------------------------------------+--------------------+
| Soft reset through       | The order is free. A start that the groups   | 8                  |
| COMMAND and a start from | have taken runs until the soft reset parks   |                    |
| the pin                  | the group, 4 cycles after the port executes  |                    |
|                          | the COMMAND write. A later start waits for   |                    |
|                          | the soft reset to end. The host gives a soft |                    |
|                          | reset with no start pending.                 |                    |
+--------------------------+----------------------------------------------+--------------------+
| COMMAND.halt with soft   | Both. The halt stops the running groups, and | none               |
| reset bits in one write  | the soft reset then parks its groups at once |                    |
|                          | without the rest of their drain.             |                    |
+--------------------------+----------------------------------------------+--------------------+
| Soft reset and a memory  | Cannot meet, since an accepted access has    | 8, test=resets     |
| access in flight         | ended before the port executes the next      |                    |
|                          | request. An access or a group register write |                    |
|                          | during the soft reset is BUSY.               |                    |
+--------------------------+----------------------------------------------+--------------------+
| Several groups started   | All parked groups of the run mask start in   | 4.1, test=workload |
| together                 | the same cycle, and their first vectors      |                    |
|                          | reach their output registers in the same     |                    |
|                          | cycle.                                       |                    |
+--------------------------+----------------------------------------------+--------------------+
| CONTROL write            | Both reach the pin's register at the same    | 4.4,               |
| (fail_mask) in the cycle | edge, so the pin follows the new mask. It    | test=fail_mask     |
| of a group's first fail  | stays low when the write sets the group's    |                    |
|                          | bit, and rises at ``m+1`` when the write     |                    |
|                          | clears it.                                   |                    |
+--------------------------+----------------------------------------------+--------------------+
| CONTROL write that sets  | The pin rises at ``c+1`` and falls at        | 4.4,               |
| a group's bit one or two | ``m+1``, a pulse of one or two cycles. The   | test=fail_mask     |
| cycles after its first   | card sets the mask before the run when it    |                    |
| fail (``m = c+1`` or     | must not see the group's fails.              |                    |
| ``c+2``), no other group |                                              |                    |
| failing                  |                                              |                    |
+--------------------------+----------------------------------------------+--------------------+
| CONTROL write            | The order is free. The start clears the      | 4.4                |
| (fail_mask) and a start  | group's counts, and the pin takes the counts |                    |
| of the same group        | and the mask one edge after each changes.    |                    |
+--------------------------+----------------------------------------------+--------------------+
| CONTROL write            | Both reach the pin's register at the same    | 4.4,               |
| (fail_on_error) at the   | edge. Setting the bit at ``m = p`` raises    | test=fail_on_error |
| edge at which an         | the pin at ``p+1``; clearing it at ``m = p`` |                    |
| unmasked group's error   | keeps the pin low, with no other cause.      |                    |
| bit is set (``m = p``)   |                                              |                    |
+--------------------------+----------------------------------------------+--------------------+
| CONTROL write that       | The pin rises at ``p+1`` and falls at        | 4.4                |
| clears fail_on_error one | ``m+1``, a pulse of one or two cycles. The   |                    |
| or two cycles after an   | card sets the bit before the run, and leaves |                    |
| error park (``m = p+1``  | it set until it has read the pin.            |                    |
| or ``p+2``), no other    |                                              |                    |
| cause                    |                                              |                    |
+--------------------------+----------------------------------------------+--------------------+
| Start of a group parked  | The start clears the error bit at the edge   | 4.4,               |
| with an error, with      | at which it clears the counts: the pin falls | test=fail_on_error |
| fail_on_error set        | one cycle before the group's first vector.   |                    |
+--------------------------+----------------------------------------------+--------------------+

9.3 Match agreement
-------------------

Meetings in the agreement of section 3.5 are listed in the following table.

+--------------------------+----------------------------------------------+--------------------+
| Requests                 | Outcome                                      | Stated in, run     |
+==========================+==============================================+====================+
| Matches of the taking-   | They branch together in the cycle in which   | 3.5,               |
| part groups              | all of them wait and all of them match. A    | test=match_wait    |
|                          | match and a timeout in the same cycle give a |                    |
|                          | match.                                       |                    |
+--------------------------+----------------------------------------------+--------------------+
| A group in               | The other taking-part groups neither branch  | 3.5                |
| CONTROL.sync_mask that   | nor time out, whatever their timeout, until  |                    |
| does not wait (parked,   | that group waits or its bit is cleared. The  |                    |
| halted, parked with an   | host sets sync_mask only for groups that run |                    |
| error, or not yet at its | and reach the same waits.                    |                    |
| MWAIT)                   |                                              |                    |
+--------------------------+----------------------------------------------+--------------------+
| CONTROL write            | The new mask applies from the cycle after    | none               |
| (sync_mask) while groups | the port executes the write. The order       |                    |
| wait                     | against the waits is free, so the host       |                    |
|                          | writes sync_mask before the start.           |                    |
+--------------------------+----------------------------------------------+--------------------+
| Wait decision and a halt | The halt or soft reset counts at the         | test=resets (soft  |
| or soft reset in the     | agreement edge (edge 2 in section 3.5). That | reset at the       |
| same cycle               | is e+3 for a pin halt first sampled at edge  | decode of a wait)  |
|                          | e, and m+2 for a COMMAND.halt and m+3 for a  |                    |
|                          | soft reset that the port executes in the     |                    |
|                          | cycle ending at edge m. At that edge the     |                    |
|                          | halt or soft reset wins. The wait ends       |                    |
|                          | without a branch, and the group stops. A     |                    |
|                          | decision at an earlier edge ends the wait as |                    |
|                          | usual.                                       |                    |
+--------------------------+----------------------------------------------+--------------------+

9.4 Frames, resets and sample sides
-----------------------------------

Meetings of SPI frames with each other, with ``rst_n`` and with the sample
sides are listed in the following table.

+--------------------------+----------------------------------------------+--------------------+
| Requests                 | Outcome                                      | Stated in, run     |
+==========================+==============================================+====================+
| Frame whose request      | The port holds one request at a time. A read | 7.3, 8,            |
| comes while the previous | makes its request at bit 23 and a write at   | test=resets        |
| request is unanswered    | bit 103. If the previous request has not     |                    |
|                          | been answered by then, the frame's request   |                    |
|                          | is not sent: a read is answered NOT_READY    |                    |
|                          | with data 0, and a write is reported         |                    |
|                          | NOT_READY in the next frame and has no       |                    |
|                          | effect. At up to 25 MHz with the gap of      |                    |
|                          | section 7.1, the longest request (a memory   |                    |
|                          | access, about 11 clk cycles) is answered in  |                    |
|                          | time, so this is seen only while the core    |                    |
|                          | logic is in reset.                           |                    |
+--------------------------+----------------------------------------------+--------------------+
| rst_n and a memory       | Every domain is reset. The frame that rst_n  | 8, test=resets     |
| access in flight         | cuts is ignored to its end. A vector write   |                    |
|                          | that the core had issued before rst_n fell   |                    |
|                          | may or may not be done, and the first frame  |                    |
|                          | after reset reports NONE in bits 7:4. The    |                    |
|                          | host writes again every line whose OK it has |                    |
|                          | not read.                                    |                    |
+--------------------------+----------------------------------------------+--------------------+
| Side enable cleared in   | CONTROL is never refused. The side's sample  | 5.2, 5.3           |
| CONTROL while groups run | registers read 0 a few cycles later, so      |                    |
|                          | compares fail, and the FIFO restarts when    |                    |
|                          | the bit is set again, which needs a new      |                    |
|                          | calibration. A FIFO_OFFSET write takes       |                    |
|                          | effect only at the next start of its side.   |                    |
+--------------------------+----------------------------------------------+--------------------+

10 100 MHz part
===============

The 100 MHz part of release 2.0 has the function of release 1.2, with the
pins, pin order, registers, SPI frames and cycle counts of this document.
Only its clock period differs, and with it the limits that the card sees in
nanoseconds, as listed in the following table.

+------------------------------------------------------+------------------+------------------+
| Item                                                 | 87.5 MHz part    | 100 MHz part     |
+======================================================+==================+==================+
| period of clk, and of rclk_w and rclk_e at the same  | 11.428 ns        | 10.0 ns          |
| rate                                                 |                  |                  |
+------------------------------------------------------+------------------+------------------+
| period of fclk_w and fclk_e                          | 11.428 ns        | 10.0 ns          |
+------------------------------------------------------+------------------+------------------+
| longest round trip of the card that the calibration  | about 170 ns     | about 150 ns     |
| accepts (section 5.3)                                |                  |                  |
+------------------------------------------------------+------------------+------------------+
| wrap of the vector count (section 5.4)               | about 3.07 s     | about 2.68 s     |
+------------------------------------------------------+------------------+------------------+

The round trip is counted from the output register through the pads and
the card back to the capture of the sampled levels. With ``D`` at 24 it
may take about 15 cycles, so a card whose round trip lies between 150 and
170 ns can be calibrated on the 87.5 MHz part but not on the 100 MHz part,
where ``M`` exceeds ``D`` in step 3 of section 5.3. Everything else is as
for the 87.5 MHz part, including ``spi_sck`` at up to 25 MHz and ``rst_n``
held low for at least 4 cycles of ``clk``.

11 1024-line part
=================

The 1024-line part of release 3.0 has the function, pins, registers, SPI
frames and cycle counts of the 100 MHz part, with a vector memory of 1024
lines in each group. The differences are listed in the following table,
with the section of this document that they amend.

+------------------------------+---------+------------------------------------------------------+
| Item                         | Section | 1024-line part                                       |
+==============================+=========+======================================================+
| lines of a group's program   | 3.1     | 0 to 1023                                            |
+------------------------------+---------+------------------------------------------------------+
| next address                 | 3.3     | addresses wrap from 1023 to 0, so line 1023 is       |
|                              |         | followed by line 0, and F+1, n+1 and a return        |
|                              |         | address taken at 1023 give 0                         |
+------------------------------+---------+------------------------------------------------------+
| ``JMP``, ``CALL`` and        | 3.3,    | the target is operand[9:0]; operand bit 10 is        |
| ``MWAIT`` targets            | 3.5     | ignored, so a target ``t`` runs line ``t mod 1024``  |
+------------------------------+---------+------------------------------------------------------+
| BIST                         | 6.2     | addresses 0 to ``BIST_WORDS`` of the vector          |
|                              |         | memories, at most 1023                               |
+------------------------------+---------+------------------------------------------------------+
| ``VEC_WRITE``,               | 7.2     | the address is a line from 0 to 1023; a line of 1024 |
| ``VEC_WRITE_RAW``,           |         | or above is answered ``BAD``, as an address outside  |
| ``VEC_READ``                 |         | the range, and no memory is accessed                 |
+------------------------------+---------+------------------------------------------------------+
| ``ID``                       | 7.4     | 0x4958534B                                           |
+------------------------------+---------+------------------------------------------------------+
| ``BIST_WORDS``               | 7.4     | [9:0] last address tested, reset 1023                |
+------------------------------+---------+------------------------------------------------------+
| ``START_ADDR``               | 7.4     | [9:0], reset 0                                       |
+------------------------------+---------+------------------------------------------------------+

Bits 10 and above of a ``START_ADDR`` or ``BIST_WORDS`` write are ignored
and read 0, as unused bits do. A start at a ``START_ADDR`` written with bit
10 set therefore runs from the line that bits 9 to 0 give. ``LOG_READ``
keeps its records 0 to 511, and BIST tests each fail log on addresses 0 to
the lesser of ``BIST_WORDS`` and 511. A program for the 2048-line parts
runs on this part only if it holds no line and no target at 1024 or above,
since a target above 1023 is taken modulo 1024 without an error. A host
reads ``ID`` to tell the parts apart and refuses such a program before it
loads it.

The pins and their functions are those of section 2, and the pad order
of the part is given in the integration notes, section 13.
