.. ===========================================================================
.. spec.rst    design specification of Ixworth-SEQ
.. ===========================================================================

=================================
Ixworth-SEQ design specification
=================================

1 Design
========

Ixworth-SEQ is a test pattern sequencer die for a pin-electronics card. It
contains four identical groups of four tester channels. Each group runs a
vector program from its own 2048 x 64 SRAM at one vector per cycle, turns each
line into 2-bit drive codes, compares the levels that the card returns and
logs failing vectors into a 512 x 32 SRAM. A sync unit lets the groups wait
for a level and branch on the same vector. An SPI port loads programs and
reads results, and a BIST controller tests all eight SRAMs. What is seen at
the pins and in the registers is specified in the interface specification
(interface.rst), and is not repeated here.

The die is built on IHP SG13G2 with the kit's standard cells, SRAM macros
(RM_IHPSG13_1P_2048x64_c2_bm_bist and RM_IHPSG13_1P_512x32_c2_bm_bist) and I/O
cells. It runs at 87.5 MHz and is signed off at the slow corner (1.08 V, 125
C) with 5% OCV, with hold also checked at the fast corner. It is implemented
flat as one level, ixworth_seq, which includes the pad ring. The core module
is seq_core, and the four groups are instances of seq_group. At about 31,000
placed cells (an estimate) a flat layout takes minutes, and its timing is the
sign-off timing itself.

1.1 Units
---------

Each group contains the units in the following table.

+--------------+--------------------------------------------------------------+
| Unit         | Function                                                     |
+==============+==============================================================+
| seq_fetch    | program counter, next-address logic, four loop counters with |
|              | their start addresses, repeat counter, return address,       |
|              | match-wait control, SEC-DED check and correction             |
+--------------+--------------------------------------------------------------+
| vec_pipe     | timeset table, pin code to drive code conversion, expect and |
|              | compare enable, output register                              |
+--------------+--------------------------------------------------------------+
| realign      | delay line of REALIGN_DEPTH stages for expect, compare       |
|              | enable, valid, match-wait flag and match-eligible bit, with  |
|              | a tap for the compare                                        |
+--------------+--------------------------------------------------------------+
| cmp_unit     | channel compare, fail counters, vector count, fail-log       |
|              | writer, group match                                          |
+--------------+--------------------------------------------------------------+
| mem_vector   | wrapper of the 2048 x 64 vector SRAM with its BIST port      |
+--------------+--------------------------------------------------------------+
| mem_faillog  | wrapper of the 512 x 32 fail-log SRAM with its BIST port     |
+--------------+--------------------------------------------------------------+

The common units of seq_core are listed in the following table.

+------------------+----------------------------------------------------------+
| Unit             | Function                                                 |
+==================+==========================================================+
| sample_sync (2)  | capture of sample_g* on rclk_w or rclk_e, 16-entry FIFO  |
|                  | with a Gray-coded write pointer into clk, a read pointer |
|                  | and sample register for each group                       |
+------------------+----------------------------------------------------------+
| sync_unit        | start and halt synchronizers, run state of each group,   |
|                  | pending start, match agreement, broadcast of branch,     |
|                  | start and halt, fail pin                                 |
+------------------+----------------------------------------------------------+
| spi_port         | SPI slave on spi_sck, register map, memory requests into |
|                  | clk                                                      |
+------------------+----------------------------------------------------------+
| mbist            | March C- controller for all eight SRAMs                  |
+------------------+----------------------------------------------------------+
| clk_rst          | root clock gates, test clock muxes, reset synchronizers  |
+------------------+----------------------------------------------------------+

SRAMs, clock gates, clock muxes and synchronizers are instantiated only
through the wrappers mem_vector, mem_faillog, clock_gate, clock_mux, sync_bit
and reset_sync, and the pads through pad wrappers in ixworth_seq.
REALIGN_DEPTH is 24 (written D below), the top of the accepted range of 12
to 24. The first synthesis and placement at the planned 16 gave about 23,000
placed cells, so the largest depth comes nearest the planned 31,000 (the
record is in the runs folder). It also covers the TAP that section 2.3
derives with the most room for the card's round trip.

1.2 Targets
-----------

The targets are listed in the following table with the released figure and
the run or check that measures each. Bench runs are named by their test, the
sign-off checks by their name in the sign-off command, and the project's
scripts by their make target. The figures come from the release build of
commit ad214b6, ``make signoff`` from a clean checkout, which runs the whole
sign-off and then the project's checks on the same layout. That layout
leaves the SPI port to the placer (section 8.3) and carries the raised
device fill, and its full-load workload toggles every channel in every
cycle (section 7.2). The sign-off figures are read from its report
(``build/signoff/full/report.json``), the others from the files named in
the table under ``build/``. The timing of every mode at every corner is
given in timing_reports.rst, the power of the three workloads in
power_reports.rst and the hand-off views in views.rst, each with a section
on the release build.

+--------------------------------+----------------------+--------------------------+------------------------------------------+
| Target                         | Limit                | Released                 | Measured by                              |
+================================+======================+==========================+==========================================+
| clock period, slow corner, 5%  | 11.428 ns            | setup slack +1.133 ns,   | sign-off slack                           |
| OCV                            |                      | hold slack +0.119 ns at  |                                          |
|                                |                      | the fast corner          |                                          |
+--------------------------------+----------------------+--------------------------+------------------------------------------+
| setup and hold uncertainty     | 0.35 ns and 0.05 ns  | in the constraints of    | sign-off sdc                             |
|                                |                      | every mode               |                                          |
+--------------------------------+----------------------+--------------------------+------------------------------------------+
| vectors per group and cycle,   | at least 1.0         | 1.000                    | test=workload (vectors_per_group_cycle), |
| counted from each group's      |                      |                          | sign-off goals                           |
| first vector to its last       |                      |                          |                                          |
+--------------------------------+----------------------+--------------------------+------------------------------------------+
| match-wait latency (section    | at most 7 cycles     | 5 cycles                 | test=match_wait (match_wait_cycles),     |
| 2.4)                           |                      |                          | sign-off goals                           |
+--------------------------------+----------------------+--------------------------+------------------------------------------+
| clock insertion from the clk   | at most 3.5 ns       | 2.374 ns                 | make clock_tree (clocks/clock_tree.txt)  |
| pad                            |                      |                          |                                          |
+--------------------------------+----------------------+--------------------------+------------------------------------------+
| clock skew                     | at most 0.6 ns       | 0.306 ns                 | make clock_tree (clocks/clock_tree.txt)  |
+--------------------------------+----------------------+--------------------------+------------------------------------------+
| flops behind a clock gate      | at least 90%         | 92.4% of 4,861           | make gating_share                        |
|                                |                      |                          | (checks/gating_share.txt)                |
+--------------------------------+----------------------+--------------------------+------------------------------------------+
| idle standard-cell power       | at most 15% of full  | 11.6% (2.029 of 17.472   | make power_ratio, test=idle              |
|                                | load                 | mW)                      | (power/power_ratio.txt)                  |
+--------------------------------+----------------------+--------------------------+------------------------------------------+
| standard-cell power with one   | at most 40% of full  | 34.1% (5.949 of 17.472   | make power_ratio, test=one_group         |
| group running                  | load                 | mW)                      | (power/power_ratio.txt)                  |
+--------------------------------+----------------------+--------------------------+------------------------------------------+
| static IR drop of each rail at | at most 1.6%         | 0.235% VDD, 0.233% VSS   | sign-off ir                              |
| full load                      |                      |                          |                                          |
+--------------------------------+----------------------+--------------------------+------------------------------------------+
| static IR drop at 1.25 times   | at most 2%           | 0.545% VDD, 0.543% VSS   | make power_reports                       |
| full load                      |                      |                          | (power/reports/summary.txt)              |
+--------------------------------+----------------------+--------------------------+------------------------------------------+
| core utilization               | 53%                  | 52.9% at placement       | placement report                         |
|                                |                      |                          | (ixworth_seq/reports/place_summary.txt)  |
+--------------------------------+----------------------+--------------------------+------------------------------------------+

1.3 Models behind the figures
-----------------------------

The figures rest on the kit's Liberty views at the corners listed in the
following table, which also names the SRAM and pad models that each one
depends on.

+--------------------------------+------------------------+----------------------------------------------+
| Figures                        | Corner                 | SRAM and pad models                          |
+================================+========================+==============================================+
| setup slack, port budgets and  | slow, 1.08 V, 125 C,   | the SRAMs' Liberty (clock-to-output, setup   |
| the named paths                | 5% OCV                 | of A_ADDR, A_MEN and A_DIN), sg13g2_IOPadIn, |
|                                |                        | and sg13g2_IOPadOut16mA into the 5 pF board  |
|                                |                        | load, which lies beyond its capacitance      |
|                                |                        | limit but inside its tables                  |
+--------------------------------+------------------------+----------------------------------------------+
| hold slack                     | fast, 1.32 V, -40 C,   | the SRAMs' Liberty (hold of A_ADDR and       |
|                                | the SRAMs' view at -55 | A_DIN, larger at the slow corner, so hold    |
|                                | C                      | into the macros is also met there) and the   |
|                                |                        | pads' Liberty with the 5 pF board load       |
+--------------------------------+------------------------+----------------------------------------------+
| clock insertion and skew       | slow                   | sg13g2_IOPadIn of the clk pad and the SRAMs' |
|                                |                        | clock pin capacitance                        |
+--------------------------------+------------------------+----------------------------------------------+
| power of the three workloads   | typical, 1.20 V, 25 C  | the SRAMs' Liberty at the typical corner,    |
| and the power ratios           |                        | one access energy per operation, and the I/O |
|                                |                        | Liberty at typ_1p2V_3p3V_25C with 5 pF on    |
|                                |                        | every output; both exist for this corner     |
|                                |                        | only, so the SRAM and pad power are          |
|                                |                        | estimates. The activity comes from the       |
|                                |                        | testbench with the kit's functional SRAM     |
|                                |                        | model                                        |
+--------------------------------+------------------------+----------------------------------------------+
| static IR drop                 | typical, 1.20 V        | the full-load SRAM power above; the pads are |
|                                |                        | left out of the rails and added only as a    |
|                                |                        | bound                                        |
+--------------------------------+------------------------+----------------------------------------------+
| SRAM power of section 7.2 and  | typical and slow       | the SRAM datasheet and the slow Liberty;     |
| the budgets of section 9       |                        | planning estimates that the run records      |
|                                |                        | replace                                      |
+--------------------------------+------------------------+----------------------------------------------+
| all testbench runs, SRAM       | none                   | the kit's functional SRAM model              |
| access counts, BIST            |                        | (FUNCTIONAL), without timing                 |
+--------------------------------+------------------------+----------------------------------------------+

2 Pipeline
==========

2.1 Fetch
---------

The vector SRAM's read fills most of the period (section 9.1), so its data is
registered in line_raw at the macro's pins with no logic in front. SEC-DED
correction, decode, next-address selection and drive-code conversion share the
following cycle, and the next address reaches A_ADDR in that cycle. The fetch
loop is therefore two cycles long. The following table follows a line n whose
address is taken at edge a.

+-------+----------------------------+------------------------------------------+
| Edge  | Register                   | Content                                  |
+=======+============================+==========================================+
| a     | A_ADDR (mem_vector)        | address of line n                        |
+-------+----------------------------+------------------------------------------+
| a+1   | line_raw (seq_fetch)       | line n, while A_ADDR takes the address   |
|       |                            | that line n-1 chose                      |
+-------+----------------------------+------------------------------------------+
| a+2   | output register            | drive codes and compare data of line n,  |
|       | (vec_pipe), realign stage  | while A_ADDR takes the address that line |
|       | 0                          | n chose                                  |
+-------+----------------------------+------------------------------------------+

Line n+1 is already being read while line n is decoded, so line n chooses the
address of the line after n+1. The line after a jump, loop end, call, return
or match-wait (its delay slot) is thus always executed, and a group outputs
one vector per cycle with no bubble on taken loops and branches. A loop body
has at least two lines, and a single vector is repeated with RPT. The rules,
including a flow-control line in a delay slot, are given in the interface
specification, section 3.3.

2.2 Repeat and wait
-------------------

A repeated or waiting line holds line_raw and makes no SRAM access (A_MEN
low). Meanwhile the delay-slot line stays at A_DOUT, because the macro keeps
its last read data while A_MEN is low (the no-operation case of its
datasheet). When the repeat or wait ends, line_raw takes the delay-slot line
at the edge at which A_ADDR takes the next address. A parked group makes no
access to either SRAM.

2.3 Compare
-----------

The expect, compare enable, valid, match-wait flag and match-eligible bits of
a vector enter realign stage 0 at the edge at which its drive codes enter the
output register. cmp_unit compares the stage that TAP selects with the group's
sample register, which holds the levels of the same vector TAP cycles after it
was output. A vector with both the match-wait flag and the match-eligible bit
set contributes to the group match. A vector with the match-wait flag is
neither counted nor logged, and any other valid vector is counted, and logged
when it fails. The drain counter is loaded at the edge at which the group
stops, and the group drains for D + 4 cycles from that edge, which covers the
largest TAP, the compare and the log write. A halt stops the group at the edge
of its last vector, and an error park one edge after it (interface
specification, section 3.7).

With FIFO_OFFSET at its reset value of 8, the FIFO crossing takes 8 or 9
cycles of TAP. A D of 24 thus leaves about 15 cycles (170 ns) for the round trip
from the output register through the pads and the card to the capture flop.
The calibration can raise a group's offset to 13, so the groups' round trips
may differ by up to 5 cycles.

2.4 Match-wait latency
----------------------

The match-wait path is listed in the following table. Edge 0 is the first clk
register that holds a returned level, the group's sample register in
sample_sync. The capture on the returned clock and the FIFO crossing before it
are constant while the FIFO runs (section 3.3), and are not counted.

+------+------------------------------------------------------+--------------+
| Edge | Register                                             | Unit         |
+======+======================================================+==============+
| 0    | matching level in the sample register                | sample_sync  |
+------+------------------------------------------------------+--------------+
| 1    | group match                                          | cmp_unit     |
+------+------------------------------------------------------+--------------+
| 2    | agreement, broadcast to the waiting groups           | sync_unit    |
+------+------------------------------------------------------+--------------+
| 3    | branch target in A_ADDR, delay-slot line in line_raw | seq_fetch    |
+------+------------------------------------------------------+--------------+
| 4    | target line in line_raw                              | seq_fetch    |
+------+------------------------------------------------------+--------------+
| 5    | target drive codes in the output register            | vec_pipe     |
+------+------------------------------------------------------+--------------+

The latency is 5 cycles against the limit of 7. The two spare cycles are kept
for pipeline stages that timing may need. The paths into edges 2 and 3 each
carry a wire of about 1 mm between a group and the sync unit. The agreement
rules, the timeout and the measurement at the pins are given in the interface
specification, section 3.5.

3 Clocks
========

3.1 Clock list
--------------

The clocks are listed in the following table.

+----------+--------------------+----------------------+--------------------------+
| Clock    | Source             | Period               | Clocks                   |
+==========+====================+======================+==========================+
| clk      | pad, south centre  | 11.428 ns, 40 ns in  | core logic and all SRAMs |
|          |                    | shift                |                          |
+----------+--------------------+----------------------+--------------------------+
| rclk_w   | pad, west          | 11.428 ns,           | sample capture and FIFO  |
|          |                    | asynchronous         | write of groups 0 and 1  |
+----------+--------------------+----------------------+--------------------------+
| rclk_e   | pad, east          | 11.428 ns,           | sample capture and FIFO  |
|          |                    | asynchronous         | write of groups 2 and 3  |
+----------+--------------------+----------------------+--------------------------+
| spi_sck  | pad, north         | 40 ns, asynchronous, | SPI shift logic          |
|          |                    | only during frames   |                          |
+----------+--------------------+----------------------+--------------------------+
| fclk_w   | generated on its   | 11.428 ns            | reference of drive_g0    |
|          | output port from   |                      | and drive_g1             |
|          | clk                |                      |                          |
+----------+--------------------+----------------------+--------------------------+
| fclk_e   | generated on its   | 11.428 ns            | reference of drive_g2    |
|          | output port from   |                      | and drive_g3             |
|          | clk                |                      |                          |
+----------+--------------------+----------------------+--------------------------+

3.2 Tree and root gates
-----------------------

The clk pad feeds the clock root in the south gap above it. Beside the root
stand the root gates, clock_gate wrappers of sg13g2_slgcp_1: one for each
group, one for the common logic and one for mbist. Each drives a trunk to its
region, where the leaf trees start. A_CLK and A_BIST_CLK of a macro share one
net, because the macro's Liberty times A_DOUT from A_CLK alone.

A group's root gate is open while the group runs or drains, during an accepted
SPI access to it, and from the acceptance of a BIST request until the guard
cycle after BIST ends. The mbist gate is open over the same BIST interval. The
common gate is open while an SPI request, a pending start or a busy group
needs the common logic. A few registers stay on the ungated clock: the
root-gate enables, the start, halt and handshake synchronizers, the reset
synchronizers, and the read side of both sample FIFOs, which must not stop.
Synthesis infers further gates inside each unit.

The leaves are up to about 3 ns behind the root gates. An enable register on
the root clock would launch 3 ns early and fail hold into leaf logic, so the
enable registers sit beside their gates on balanced leaves. The enable logic
then has 7.3 ns (section 9.3).

3.3 Forwarded and returned clocks
---------------------------------

Each forwarded clock is taken from the tree 0.5 to 1.0 ns ahead of its side's
output registers, and leaves through the same pad cell as the drive codes. The
drive codes then change after the fclk edge at the pins, at both corners
(section 9.4).

Each returned clock has its own root gate in its domain, opened through a
sync_bit by its side's enable bit in CONTROL. A side's FIFO runs from that
enable and is not restarted by a start, halt or park. The latency from the
pins to the sample register is then constant while the FIFO runs, and slow
phase drift is absorbed by the FIFO.

3.4 Crossings
-------------

The clock-domain crossings are listed in the following table. Each is bounded
by set_max_delay of one clk period (11.428 ns) together with set_false_path
-hold, and each exception has a written reason in the constraints.

+------------------+----------------------+--------------------------------------+
| From             | To                   | Scheme                               |
+==================+======================+======================================+
| rclk_w, rclk_e   | clk                  | FIFO with a Gray-coded write         |
|                  |                      | pointer, one read pointer for each   |
|                  |                      | group                                |
+------------------+----------------------+--------------------------------------+
| clk              | rclk_w, rclk_e       | side enable through sync_bit         |
+------------------+----------------------+--------------------------------------+
| spi_sck          | clk                  | toggle request with held data,       |
|                  |                      | through sync_bit                     |
+------------------+----------------------+--------------------------------------+
| clk              | spi_sck              | toggle acknowledge with held data,   |
|                  |                      | through sync_bit                     |
+------------------+----------------------+--------------------------------------+
| start, halt      | clk                  | sync_bit and edge detection in       |
|                  |                      | sync_unit                            |
+------------------+----------------------+--------------------------------------+
| rst_n            | clk, rclk_w, rclk_e  | reset_sync, asserted asynchronously  |
+------------------+----------------------+--------------------------------------+
| clk              | fail                 | register, asynchronous output        |
+------------------+----------------------+--------------------------------------+

4 Resets
========

rst_n is asserted asynchronously in all domains and released through a
reset_sync in the clk, rclk_w and rclk_e domains. spi_sck runs only during
frames, so the SPI domain has no reset synchronizer. Its shift logic is held
in reset while spi_cs_n is high, while rst_n is low, or while a ready flag is
clear. The flag is cleared by rst_n and set while spi_cs_n is high, so the
shift logic leaves reset only at a falling edge of spi_cs_n, which is timed as
recovery against spi_sck. A frame in which rst_n pulses is thereby ignored to
its end. The handshake flops on the SPI side are reset by rst_n alone, and the
port answers NOT_READY until the clk domain has left reset.

No port accepts a transfer while the logic behind it is in reset. What a reset
of one domain alone does (rst_n, a frame cut by spi_cs_n, a group soft reset,
a returned clock that stops) is given in the interface specification, section
8.

5 Modes
=======

The four timing modes and their case analysis are listed in the following
table. The BIST enable is the register output that drives the A_BIST_EN pins.

+---------+-----------+---------+-------------+--------------------------+------------+
| Mode    | test_mode | scan_en | BIST enable | Clocks                   | clk period |
+=========+===========+=========+=============+==========================+============+
| func    | 0         | 0       | 0           | all four from their pads | 11.428 ns  |
+---------+-----------+---------+-------------+--------------------------+------------+
| shift   | 1         | timed   | not set     | rclk_w, rclk_e and       | 40 ns      |
|         |           |         |             | spi_sck replaced by clk  |            |
|         |           |         |             | through clock_mux        |            |
+---------+-----------+---------+-------------+--------------------------+------------+
| bist    | 0         | 0       | 1           | all four from their pads | 11.428 ns  |
+---------+-----------+---------+-------------+--------------------------+------------+
| capture | 1         | 0       | not set     | rclk_w, rclk_e and       | 11.428 ns  |
|         |           |         |             | spi_sck replaced by clk  |            |
|         |           |         |             | through clock_mux        |            |
+---------+-----------+---------+-------------+--------------------------+------------+

In shift all ports are timed with 18 ns of input and output delay against clk,
for the tester's strobes. scan_en is timed in shift only, as one of those
inputs: the tester holds it high through the shift, and it falls after the
last shift edge, so it must reach every SE and SCE pin within the rest of
that 40 ns cycle (section 6.1). Releases 1.0 to 3.1 held it at 1 by case
analysis in shift and timed it in no mode. The capture mode
times the capture cycle of a scan test, with the tester's timing of section
6.1. Sign-off times the first three modes, and the project's capture timing
check the fourth.

6 Test
======

6.1 Scan
--------

Scan uses eight chains of sg13g2_sdfrbp flops, balanced to within one flop.
Chain i (0 to 7) enters on sample_g<i/2>[i%2] and leaves on drive_g<i/2>[i%2],
which test_mode selects in the pad wrappers. The chains are stitched by
location after the first global placement, with a lockup latch where a chain
passes from one clock-tree branch to another, and no chain ends on the first
stage of a synchronizer. Shift runs at 25 MHz, and scan_en holds all root and
inferred gates open through their scan enable inputs.

Capture is launch-on-capture. Two clk pulses are applied with scan_en low, the
first launching from the scanned state and the second capturing. scan_en falls
after the last shift, a slow cycle before the launch, and so needs no at-speed
timing (*Functional and Structural Test Vectors*, section "Two techniques").
The two pulses come at the core period of 11.428 ns. The tester applies a
pattern's inputs with the fall of scan_en and holds them until the shift cycle
after the capture pulse, and strobes no output between the two pulses. Outputs
are strobed in the shift timeset that follows, 18 ns ahead of the next 40 ns
edge, which is 22 ns after the capture pulse.

The capture cycle is the mode capture of the constraints: test_mode high and
scan_en low, with the inputs taken as changing at a clk edge and the outputs
required 22 ns after the edge that launches them. The test clock muxes put
the returned-clock and SPI domains on clk, so the functional crossings become
paths inside clk, clocked through the test branches of the tree. Every path
of the cycle, former crossings included, must meet setup at the core period
at the slow corner and hold at the slow and fast corners, with the margins of
the functional mode. Hold decides whether a stuck-at pattern captures as
simulated, and setup decides the launch-on-capture patterns. The project's
capture timing check measures the mode on the final layout with the flow's
extraction, one corner at a time, and reports the worst path between each
pair of former domains.

Patterns must mask a capture only where a path of the cycle cannot meet these
checks, and such a path is listed here with its reason while it stays in the
check's report. No path is listed: every path of the cycle meets both checks,
the former crossings included.

Balanced chains end their shift together, so no chain shifts idle cycles, and
the saving that gating finished chains brings (*Scan power reduction based on
clock-gating*, Huang and Zhu, section "Scan-Clock-Control Circuit") does not
arise. No gate for each chain is added. Shift power is not checked, since the
IR check covers functional full load only. A scan shift simulation on the
final netlist passes a pattern through each chain.

6.2 BIST
--------

mbist runs the March C- test of interface section 6.2 on all eight SRAMs
through their BIST ports. A_MEN and A_BIST_MEN are held low for one cycle on
each side of an A_BIST_EN change, as the macro datasheet requires. The read
data of a macro is compared in its group one cycle after the read, because a
compare across the die would not fit after the 9.50 ns read (section 9.1). All
groups are busy from the acceptance of a BIST request until the guard cycle
after BIST ends.

7 Power
=======

7.1 Gating
----------

At least 90% of flops must sit behind a clock gate, either a root gate or one
that synthesis infers. In spi_regs the request fields and the configuration
registers sit behind an instantiated gate that opens only while a request is
taken in or executed, and in reset, so that the gates that synthesis infers
for them stop between requests. The flops outside any gate are the ungated registers of
section 3.2 and the spi_sck domain, whose clock runs only during frames but
passes no gate. The gating-share script counts them on the final netlist.

7.2 Workloads
-------------

Full load means all groups running, every channel toggling and a fail logged
in each cycle. It is the bench's test=workload, whose activity feeds the
sign-off power and IR checks. At one record per cycle a fail log fills in 512
cycles (512 x 11.428 ns = 5.85 us). The power window (power.from_ns and
power.to_ns) is therefore set from figures that the bench prints, from after
the pipelines fill to before any log is full. The one-group (test=one_group)
and idle (test=idle) runs use a window of the same length. Idle means the
clock running, all groups parked, both FIFOs running and both forwarded clocks
on.

The power-ratio script reports the standard-cell power of the three workloads
from the final netlist and its parasitics. Idle power comes from the ungated
clock between the pad and the root gates, the always-open core branch, the
forwarded-clock branches and the ungated registers, so that part of the tree
is kept short, and the SPI register bank sits behind a gate of its own that
is closed at idle. The macros are
outside the ratios. From their datasheets' typical power (156.4 and 47.6
uW/MHz), a vector SRAM that reads in each cycle draws about 13.7 mW at 87.5
MHz, and a fail log that writes in each cycle about 4.2 mW. These are derived
estimates.

The power reports of the release build of commit ad214b6 (power_reports.rst,
section 7, read from ``build/power/reports/summary.txt``) split the power
of each workload at the typical corner, in a window of 4,571 ns, as listed
in the following table in mW. The SRAM and pad figures are estimates,
because their Liberty views give typical figures only (section 1.3).

+-----------+----------------+--------+---------+---------+
| Workload  | Standard cells | SRAMs  | Pads    | Total   |
+===========+================+========+=========+=========+
| full load | 17.472         | 57.791 | 107.747 | 183.010 |
+-----------+----------------+--------+---------+---------+
| one group | 5.949          | 14.471 | 38.576  | 58.996  |
+-----------+----------------+--------+---------+---------+
| idle      | 2.029          | 0.007  | 15.438  | 17.474  |
+-----------+----------------+--------+---------+---------+

The bench's full-load run meets the definition above in its window. All
four groups run, every channel's drive code changes in all 399 cycles and
every returned level changes 400 times, and each fail log is written in every
cycle. Each line of its program differs from the one before, so a vector
SRAM reads in every cycle and takes 10.705 mW from the Liberty's access
energy, against the datasheet estimate above. The parked groups' SRAMs
make no access in the one-group and idle runs. The workload run checks
this definition over its window itself (power_full_load.rst). The 7d0dac9
build's bench changed its drive codes in only 336 of 399 cycles and its
returned levels not at all, and drew 159.712 mW in total at full load.

7.3 Grid and IR drop
--------------------

The grid follows the kit: Metal1 follow-pins, TopMetal1 and TopMetal2 straps
over the whole core, and a core ring on TopMetal1 and TopMetal2 fed by the
five core VDD and five core VSS pads. The SRAMs' supply pins run on Metal4 and
are joined to the straps by via stacks. Up to releases 1.2, 2.0 and 3.0
only two of the ten pads, the west and east VSS pads, had a strap of their
own to the ring; section 7.4 gives how each pad reaches the ring from
releases 1.3, 2.1 and 3.1 on.

Static drop is linear in the load current. The limit of 2% at 1.25 times
full-load power is therefore 2% / 1.25 = 1.6% at full load, which the sign-off
IR check applies to each rail. The die is a single level, so the whole budget
belongs to it.

The whole sign-off run of the release build measured 0.235% on VDD and
0.233% on VSS at full load (``build/signoff/full/report.json``). Its power
reports solve the grid again at 1.25 times the full-load power of the cells
and SRAMs and find 0.545% on VDD and 0.543% on VSS, 27% of the
requirement's 2%, with the pads' own power left out of the core rails
(power_reports.rst, section 7). Both rest on the typical corner and on the
full-load SRAM power, an estimate (section 1.3). On the
7d0dac9 build, with the earlier workload, the figures were 0.229% and
0.225% at sign-off and 0.414% and 0.560% at 1.25 times.

The 5 pF board load lies above the Liberty limit of all output pads (2.10 pF
for sg13g2_IOPadOut16mA at the slow corner). The pads' outside pins are
therefore listed under [[timing.macro_pin]] and held to the range of their
tables.

7.4 Supply pads to the core ring
--------------------------------

The requirements measure the static drop from five core VDD and five core
VSS pads spread around the ring, so each of the ten feeds the ring over a
strap of its own. This section gives the straps of releases 1.3, 2.1 and
3.1, which are drawn on the routed dies of 1.2, 2.0 and 3.0 by a metal-only
stage (``eco/strap_edit.tcl``). Every position and length below is read
from the die's database by that stage; the strap table of each die is
``reports/straps.tsv`` in its build folder (``runs/straps.rst``).

Pad shapes. An I/O cell's core edge is its y = 180 um side. Its core-side
supply shapes are its rails: sg13g2_IOPadVdd has its vdd on TopMetal2 as a
65 x 15 um rectangle (cell x 7.5 to 72.5 um, y 141.5 to 156.5 um) over
rails on Metal4 to TopMetal1 (y 140 to 158 um); sg13g2_IOPadVss has no
core-side TopMetal2 shape, and its vss reaches the core edge as a TopMetal1
rail (y 160 to 178 um). The 70 x 3 um bars at y 0 to 3 um lie at the
bond-pad edge and are never a strap's start. The cell's iovdd and iovss
TopMetal2 pins end at y 132.5 um, 9 um short of the vdd rectangle.

Ring. Two nets of 15 um, 5 um apart, VDD outside and VSS inside, on
TopMetal2 along the south and north edges and on TopMetal1 along the west
and east edges. On the 3016 um dies the outer ring starts 3.88 um inside
the pad row's core edge on the south, 5.80 um on the west, 5.96 um on the
east and 7.22 um on the north; on the 2596 um part 6.80 um on the north
and 6.44 um on the east. The core's TopMetal1 VDD straps (6 um, 75.6 um
pitch) run through the inner ring to the outer one.

Straps of the grid. The ring's pad connection drew TopMetal2 straps of
13.33 um every 81 um from the pad ring's rails to the ring on the west and
east edges only. The west and east VSS pads each have one over their vss
rail, joined to it by TopVia2 vias; they are kept, and their sources stand
on them. The west and east VDD pads have none: a 20 um VSS strap stands in
the middle of their span. The south and north pads have none at all.

Straps drawn. Each pad without its own strap gets one, from its core-side
shape to the far edge of its net's ring, as the following table lists.
Each keeps the layer's clearance from every shape of another net: 2.0 um on
TopMetal1 (spacing 1.64 um) and 5.0 um on TopMetal2 (its wide-metal
spacing), so it is drawn in fingers where such a shape stands in its way.
No strap or finger is wider than 28 um: the kit's slit rules (Slt.c.TM1
and Slt.c.TM2 among its extra rules) flag TopMetal1 and TopMetal2 wider
than 30 um in both directions unless slits are drawn in it, so a wider
one is drawn as the fewest equal fingers that are no wider than 28 um,
the layer's clearance apart (5.0 um on TopMetal2, which also meets its
5 um spacing for wide lines with a parallel run over 50 um, and 2.0 um on
TopMetal1). Vias are TopVia2 arrays of 0.9 um cuts, 1.06 um apart, centred with at
least 0.5 um of enclosure, kept 1.06 um from the grid's own TopVia2 vias
where the core's straps meet the ring.

+-----------------+-----------+-------------------------------------------+------------------------------+
| Pads            | Layer     | From, to and width                        | Vias                         |
+=================+===========+===========================================+==============================+
| south and north | TopMetal2 | from the vdd rectangle to the outer       | none: the ring is TopMetal2  |
| VDD             |           | ring's far edge, across the rectangle's   |                              |
|                 |           | 65 um in three fingers of 18.33 um, 5 um  |                              |
|                 |           | apart; 57.38 um long on the south, 60.72  |                              |
|                 |           | um (3016 um dies) and 60.30 um (part) on  |                              |
|                 |           | the north                                 |                              |
+-----------------+-----------+-------------------------------------------+------------------------------+
| west and east   | TopMetal2 | from the vdd rectangle to the outer       | over the ring, 3 x 7 and     |
| VDD             |           | ring's far edge, 59.30 to 59.94 um, in    | 14 x 7 cuts                  |
|                 |           | fingers of 7.5 and 27.5 um either side of |                              |
|                 |           | the grid's VSS strap, 5 um from it        |                              |
+-----------------+-----------+-------------------------------------------+------------------------------+
| south and north | TopMetal1 | from the vss rail under the outer ring to | over the inner ring, 7 rows  |
| VSS             |           | the inner ring's far edge, 58.88 um on    | in each finger               |
|                 |           | the south, 62.22 um and 61.80 um on the   |                              |
|                 |           | north; 2 um inside the cell's sides, in   |                              |
|                 |           | fingers between the core's TopMetal1 VDD  |                              |
|                 |           | straps: 66 um in all at a pad with one    |                              |
|                 |           | such strap in its span, less a sliver     |                              |
|                 |           | under the least width (63.8 um at the     |                              |
|                 |           | part's u_pad_vss_3); each wider than 28   |                              |
|                 |           | um split in two or three, 2 um apart, so  |                              |
|                 |           | that the fingers are 15 to 26 um wide     |                              |
+-----------------+-----------+-------------------------------------------+------------------------------+
| west and east   | TopMetal2 | the grid's strap, 13.33 um, kept          | the grid's                   |
| VSS             |           |                                           |                              |
+-----------------+-----------+-------------------------------------------+------------------------------+

Width from current. The plan sized the straps from the whole die's power
at 1.25 times full load and 1.2 V, pads included: about 174 mA a rail on
the 87.5 MHz die, 200 mA on the 100 MHz die and 187 mA on the part
(167.38, 192.05 and 179.20 mW at full load), 35 to 40 mA a pad if the five
share it evenly and up to twice that, 80 mA, at the pad nearest the load.
The core rails alone carry less: the sign-off IR analysis loads them with
80.0, 92.0 and 79.1 mW, 67, 77 and 66 mA at full load, and its current
files give each pad 9.9 to 20.4 mA (25.5 mA at 1.25 times; design review,
section 7, G4). The technology LEF's current limits (DCCURRENTDENSITY) are
15 mA/um on TopMetal1, 16 mA/um on TopMetal2 and 10 on TopVia2, which the
kit gives as 10 mA a via (8.1 mA a 0.9 um cut if read per square micron),
so 80 mA needs 5.3 um of TopMetal1, 5.0 um of TopMetal2 and 8 to 10 cuts.
The least width is set to 6 um. The narrowest strap of a pad is the grid's
13.33 um VSS strap (213 mA), the narrowest finger 7.5 um of TopMetal2
(120 mA, with a second finger of 27.5 um beside it), and the fewest cuts a
finger are 21.

Signal nets. No signal wire or via on TopMetal1, TopMetal2 or a via layer
that reaches them comes within 5 um of a strap on any of the three dies,
so no net is routed again; the stage would list such nets and route them
with every other net held.

IR sources. Each pad's source stands at the pad end of its strap, over
its core-side shape: at the centre of the vdd rectangle on TopMetal2 for a
VDD pad (in the middle one of its three fingers on the south and north
edges, in its wider finger on the west and east edges), at the centre of
the vss rail on TopMetal1 in the widest finger for a south or north VSS
pad (of fingers within 0.5 um of the same width, the one nearest the
rail's centre), and on the grid's strap over the vss rail on TopMetal2
for a west or east VSS pad. The supply source check (``make supply_sources``) holds each
source of a configuration to a special wire of its net that touches a
core-side shape (within 40 um of the core edge) of a core supply pad of
that net and is joined to the ring, inside that pad, one source a pad.

Earlier statements. The sign-off configurations of releases 1.2 and 2.0
said that each core supply pad feeds the ring where the ring passes inside
it, and put each source on the ring opposite its pad; no metal joins any
of the ten pads to the ring there. The configuration of release 3.0 put
the sources at the grid's straps and called those straps TopMetal1; they
are TopMetal2 (``runs/part_1k.rst``, section 7). Those configurations keep
their sources so that they repeat their release records, and their IR
figures rest on that model; releases 1.3, 2.1 and 3.1 supersede them.

8 Floorplan
===========

8.1 Die and core
----------------

The core area follows from the macros and the estimated cell area, as derived
in the following table.

+--------------------------+------------------------------------+------------+
| Item                     | Derivation                         | Area       |
+==========================+====================================+============+
| vector SRAMs             | 4 x 784.48 x 626.70 um             | 1.967 mm2  |
+--------------------------+------------------------------------+------------+
| fail-log SRAMs           | 4 x 416.64 x 191.34 um             | 0.319 mm2  |
+--------------------------+------------------------------------+------------+
| standard cells           | 31,000 cells, estimate             | 0.6 mm2    |
+--------------------------+------------------------------------+------------+
| core at 53% utilization  | 2.885 mm2 / 0.53 = 5.44 mm2, a     | 5.48 mm2   |
|                          | square of 2.333 mm, rounded up to  |            |
|                          | 2.34 mm                            |            |
+--------------------------+------------------------------------+------------+

The kit's pad row stands 140 um inside the die edge (70 um seal-ring offset
and a 70 um bond pad), and the I/O cells are 180 um deep. With 45 um on each
side for the core ring and a routing gap, the die from this estimate was
2.34 + 2 x (0.14 + 0.18 + 0.045) = 3.07 mm square. Each edge then had 3.07 -
2 x 0.32 = 2.43 mm between the 180 um corner cells, which held 30 slots of 81
um, each an 80 um pad and a 1 um filler, so that a supply pad has a filler on
both sides.

The outline was fixed at RTL freeze from the placed cell area. The first
placement of the full RTL filled 50.6% of the 2.34 mm core, that is 2.771
mm2 of SRAMs and cells. At 53% this needs 5.228 mm2, a square of 2.286 mm,
which is laid as 4763 sites of 0.48 um by 605 rows of 3.78 um (2286.24 by
2286.90 um). The die is then 3.016 mm square, and each edge has 2.376 mm
between the corner cells, which holds 29 slots of 81 um with 14 um of filler
at either end. One slot fewer on each edge moves drive_g1[6] and drive_g3[6]
onto the south edge.

8.2 Pads
--------

The 63 signal and 18 supply pads are allotted to the edges as listed in the
following table.

+-------+--------+-----+-----+-------+-------+------+------+
| Edge  | Signal | VDD | VSS | IOVDD | IOVSS | Used | Free |
+=======+========+=====+=====+=======+=======+======+======+
| west  | 23     | 1   | 1   | 2     | 2     | 29   | 0    |
+-------+--------+-----+-----+-------+-------+------+------+
| south | 7      | 2   | 2   | 0     | 0     | 11   | 18   |
+-------+--------+-----+-----+-------+-------+------+------+
| east  | 23     | 1   | 1   | 2     | 2     | 29   | 0    |
+-------+--------+-----+-----+-------+-------+------+------+
| north | 10     | 1   | 1   | 0     | 0     | 12   | 17   |
+-------+--------+-----+-----+-------+-------+------+------+
| total | 63     | 5   | 5   | 4     | 4     | 81   | 35   |
+-------+--------+-----+-----+-------+-------+------+------+

The west edge carries drive_g0, sample_g0, drive_g1[5:0], sample_g1[2:0],
fclk_w and rclk_w, with group 0 at the north end and the two clocks between
the groups. drive_g1[7:6] and sample_g1[3] wrap onto the west end of the
south edge. The east edge mirrors this for groups 2 and 3 with fclk_e and
rclk_e, and drive_g3[7:6] and sample_g3[3] wrap onto the east end of the
south edge. The
south edge has clk at its centre between two core VDD and two core VSS pads.
The north edge carries spi_sck, spi_cs_n, spi_mosi, spi_miso, start, halt,
fail, rst_n, scan_en and test_mode with one core VDD and one core VSS pad.

The I/O supply pads stand on the west and east edges, next to the 17 outputs
of each side that switch 5 pF. The other I/O cells take their I/O supply
through the ring. Free slots are filled with the kit's I/O fillers. Outputs
use sg13g2_IOPadOut16mA, which into 5 pF at the slow corner is faster (3.44
ns) than the 30 mA cell (3.58 ns). Inputs use sg13g2_IOPadIn.

8.3 Macros and units
--------------------

The vector SRAMs form two strips along the north and south core edges, with
groups 0 and 2 in the north strip and groups 1 and 3 in the south one. A
macro's pins lie along one long edge, so the north strip is placed in R0 and
the south strip in MX, which turns all pin edges toward the middle band. The
macros stand flush with the north and south core edges and 120 um in from the
west and east ones, which leaves 80 um of rows beside them, outside their
halo, for the registers next to the pads. The band between the strips is then
2286.90 - 2 x 626.70 = 1033 um tall, and the gap between the two macros of
a strip is 2286.24 - 2 x (120 + 784.48) = 477 um wide. The other placement rules
are:

- Each group's logic sits in the band against the pin edge of its vector SRAM,
  on its own side of the die and next to its channel pads.
- The fail-log SRAMs stand back to back across the middle of the band, each in
  line with its group's vector SRAM and with its pin edge toward that group's
  logic.
- sync_unit sits at the centre of the band, so that the match and agreement
  wires of each group are about 1 mm long.
- spi_port and mbist are left to the placer, which puts them in the band
  between the groups that they serve. The north gap holds only the pad
  registers next to the north pads.
- clk_rst with the root gates sits in the south gap above the clk pad.
- The output registers and the sample capture flops sit next to their pads.
- Macros keep a halo of at least 40 um.

Signals route on Metal1 to Metal5 and TopMetal1. TopMetal1 and TopMetal2 carry
the grid over the SRAM strips, which block Metal1 to Metal4.
scripts/check_floorplan holds the placed design to these rules and to the pad
sides, macro orientations, chains and routing layers.

The plan held spi_port in the north gap as a floorplan region. Its register
bank includes the 512 timeset bits that the four groups' vector pipelines
read in every cycle, and the placer kept the port's unnamed gates outside the
region, so that every wire between them and its registers crossed the mouth
of the gap. The first global route of the signed-off build of 7d0dac9 ended
with 2,971 gcell edges over their adjusted capacity there, which detailed
routing cleared only by detours. With the region removed no edge is over its
adjusted capacity, and sign-off gives +1.133 ns of setup and +0.119 ns of
hold slack, against +1.077 ns and +0.118 ns before (route_north_gap.rst).
The whole sign-off run of the release build gives the same two figures. The
route stage now stops when a global route leaves any gcell edge over its
adjusted capacity. This is a change of placement only: the units, their
interfaces and the pipeline are unchanged.

9 Timing budgets
================

The budgets below take the slow-corner Liberty at 0.15 ns input slews and 10
fF loads where no other point is given, and derate late paths by 1.05 and
early ones by 0.95. They are planning estimates, and the sign-off timing
replaces them.

9.1 SRAM read
-------------

The vector SRAM's clock-to-output is 9.05 ns at the slow corner (at 0.15 ns
clock slew and 5 fF), or 9.50 ns with OCV. Of the period, 11.428 - 0.35 - 9.50
= 1.58 ns remain, and the setup of line_raw (0.22 ns, sg13g2_dfrbp_1) leaves
1.36 ns for the wire from A_DOUT. No logic fits in front of line_raw. The
fail-log SRAM's 6.44 ns (6.76 ns with OCV) leaves 4.10 ns after the setup of
its read register.

The macros' hold times are larger at the slow corner than at the fast one
(A_ADDR 0.85 ns and A_DIN 0.97 ns, against 0.34 ns and 0.32 ns), so hold into
the macros is repaired at both corners.

9.2 Next address
----------------

The path from line_raw to A_ADDR and A_MEN is estimated in the following
table. A_ADDR's setup is negative at the slow corner (-0.60 ns), so A_MEN's
setup (0.45 ns) sets the required time at 11.428 - 0.35 - 0.45 = 10.63 ns.

+------------------------------------+--------------------------------+----------+
| Step                               | Cells                          | Delay    |
+====================================+================================+==========+
| line_raw clock to output           | sg13g2_dfrbp_1                 | 0.40 ns  |
+------------------------------------+--------------------------------+----------+
| syndrome, five levels              | sg13g2_xor2_1                  | 1.30 ns  |
+------------------------------------+--------------------------------+----------+
| syndrome decode and correction     | sg13g2_nand4_1, sg13g2_nor2_1, | 0.71 ns  |
|                                    | sg13g2_xor2_1                  |          |
+------------------------------------+--------------------------------+----------+
| opcode decode, loop counter select | sg13g2_mux4_1                  | 0.43 ns  |
+------------------------------------+--------------------------------+----------+
| next-address select, two levels    | sg13g2_mux2_1                  | 0.64 ns  |
+------------------------------------+--------------------------------+----------+
| fanout and wire to the macro pins  | sg13g2_buf_4                   | 0.30 ns  |
+------------------------------------+--------------------------------+----------+
| total with OCV                     |                                | 3.97 ns  |
+------------------------------------+--------------------------------+----------+

The agreement from sync_unit arrives as a register output over about 1 mm.
With the flow's signal RC (2.07 ohm and 0.173 fF per um) that wire has 0.18 ns
of distributed delay, and about 0.46 ns when driven by sg13g2_buf_8. Even in
series with the path above it gives 4.45 ns with OCV, 6.2 ns less than
required. The match wire from cmp_unit to sync_unit runs between two registers
and has the same delay.

9.3 Root-gate enables
---------------------

An enable register on a balanced leaf launches about 3 ns after its root gate
sees the same edge, and its enable must meet the gate's setup (0.20 ns,
sg13g2_slgcp_1) at the next edge. This leaves 11.428 - 0.35 - 1.05 x 3.0 -
1.05 x 0.40 - 0.20 = 7.31 ns for the enable logic and its wire.

9.4 Output
----------

The drive codes are timed against the forwarded clock at the pins, with 4.6 ns
of output delay for setup and 0 ns for hold. Drive codes and fclk pass through
sg13g2_IOPadOut16mA into 5 pF, which takes 3.44 ns rising and 3.25 ns falling
at the slow corner, and 1.48 ns and 1.14 ns at the fast one. The fclk tap sits
L ahead of the output registers, and this part of the tree is the only one
that the two paths do not have in common. The wire from an output register to
its pad is taken as 0.10 ns (slow) and 0.05 ns (fast). The resulting slacks
are listed in the following table.

+--------------------------+------------------------------------------+----------+
| Check                    | Derivation                               | Slack    |
+==========================+==========================================+==========+
| setup, slow, L = 0.5 ns  | 11.428 - 4.6 - 0.35 + 0.95 x 3.44 - 1.05 | 5.08 ns  |
|                          | x (0.5 + 0.40 + 0.10 + 3.44)             |          |
+--------------------------+------------------------------------------+----------+
| hold, fast, L = 0.5 ns   | 0.95 x (0.5 + 0.18 + 0.05 + 1.14) - 1.05 | 0.17 ns  |
|                          | x 1.48 - 0.05                            |          |
+--------------------------+------------------------------------------+----------+
| hold, fast, L = 0        | 0.95 x (0.18 + 0.05 + 1.14) - 1.05 x     | -0.30 ns |
|                          | 1.48 - 0.05                              |          |
+--------------------------+------------------------------------------+----------+

A falling drive code against a rising fclk costs 0.34 ns of hold at the fast
corner, so L must lie between 0.5 ns and 1.0 ns. At 1.0 ns the setup slack is
4.56 ns and the hold slack 0.65 ns.

9.5 Input
---------

The sampled levels arrive 5.1 ns after rclk at the pins. They pass through
sg13g2_IOPadIn (0.82 ns falling at the slow corner) to a capture flop next to
the pad, while rclk passes through the same cell (0.13 ns rising) and its
tree, whose insertion is R. The setup slack is 11.428 - 0.35 - 5.1 - 0.22 +
0.95 x (0.13 + R) - 1.05 x (0.82 + 0.10) = 4.92 ns + 0.95 R. At the fast
corner the input cell takes only 0.05 ns, so hold has no margin beyond R. The
sample inputs therefore get delay cells that cover R, which the setup slack
pays for.

9.6 SPI
-------

Both SPI directions have 18 ns outside the chip at 25 MHz. A half period (20
ns) would leave 2 ns, less than the MISO path alone takes inside the chip, so
both directions are timed as full-period paths from one rising edge of spi_sck
to the next. MISO is launched on the rising edge and held for a whole period.
The following table gives the slacks, with S the insertion of the spi_sck tree
and 0.20 ns of wire between the north pads and spi_port.

+--------------------------+--------------------------------------+--------------------+
| Path                     | Derivation                           | Slack              |
+==========================+======================================+====================+
| spi_mosi and spi_cs_n,   | 40 - 0.35 - 18 - 0.22 + 0.95 x 0.13  | 20.48 ns + 0.95 S  |
| setup                    | - 1.05 x (0.82 + 0.20)               |                    |
+--------------------------+--------------------------------------+--------------------+
| spi_miso                 | 40 - 0.35 - 18 - 1.05 x (0.13 + 0.40 | 17.27 ns - 1.05 S  |
|                          | + 0.20 + 3.44)                       |                    |
+--------------------------+--------------------------------------+--------------------+
| spi_miso over a half     | 20 - 0.35 - 18 - 1.05 x (0.13 + 0.40 | -2.73 ns - 1.05 S  |
| period                   | + 0.20 + 3.44)                       |                    |
+--------------------------+--------------------------------------+--------------------+

As for the sample inputs, hold of spi_mosi and spi_cs_n at the fast corner is
met by delay cells that cover S. The released layout places spi_port in the
band (section 8.3), so its pad wires are longer than the 0.20 ns taken here.
The timing reports of the release build give +16.473 ns of setup slack on
spi_mosi and +15.677 ns on spi_miso at the slow corner, and +0.898 ns and
+1.842 ns of hold at the fast corner (timing_reports.rst, section 8). On the
7d0dac9 layout, with the port still in the north gap, they were +16.926,
+15.011, +1.046 and +2.125 ns.

9.7 Clock insertion and skew
----------------------------

Clock insertion from the clk pad to every register and macro clock pin is at
most 3.5 ns at the slow corner, and skew at most 0.6 ns, which the output
budget relies on. The clk input cell takes 0.13 ns of the insertion. A project
script measures both on each routed design, because the clock figures of the
sign-off command leave out the macros' clock pins.

10 Changes after review
=======================

The following changes were made after the design review's second reading
(cases C1 to C5 of design_review.rst). The interface specification already
states each of them.

- Each group reads its side's FIFO at its own FIFO_OFFSET. The calibration
  after reset sets the offsets so that the levels of one drive cycle reach
  each group's sample register in the same cycle, with one TAP for all groups
  (interface sections 5.2 and 5.3).
- A ready flag keeps the SPI shift logic in reset after rst_n until the next
  falling edge of spi_cs_n (section 4 and interface section 8).
- All groups are busy from the acceptance of a BIST request until the guard
  cycle after BIST ends (interface section 4.3).
- sync_unit holds a start pending until no SPI access is in progress and no
  group drains or is in a soft reset, and then starts all groups of the run
  mask together. No access is accepted while a start is pending (interface
  section 4.1).
- A match-eligible bit replaces the one-bit wait tag. It is cleared in all
  realign stages of a group when its wait ends, so a later wait cannot match
  on levels returned for an earlier one (interface section 3.5).

11 Changes after RTL freeze
===========================

The following changes were made after the RTL freeze at commit 7d0dac9. None
changes the RTL, a unit's interface or the pipeline.

- spi_port is no longer held in the north gap by a floorplan region, and the
  route stage stops on any gcell edge over its adjusted capacity (section
  8.3, route_north_gap.rst).
- The timing of every mode at the slow, typical and fast corners is reported
  from the final layout (timing_reports.rst).
- The power of the three workloads is reported with the split into standard
  cells, SRAMs and pads, the SRAM accesses, and the IR drop at 1.25 times
  full load (section 7, power_reports.rst).
- The hand-off views are built and checked (views.rst, integration.rst).
- The capture cycle of a scan test is timed as the mode capture on the final
  layout (section 6.1, capture_timing.rst).
- The full-load workload toggles every channel and every returned level in
  every cycle (section 7.2, power_full_load.rst).
- The device fill is raised, and the kit's density deck in the release
  build's sign-off reports 37.40% Activ and 17.11% GatPoly against the
  floors of 35% and 15% (``build/signoff/full/drc/density.log``,
  finish_fill_density.rst).

These changes are in the release build of commit ad214b6, whose figures
section 1.2 lists.

12 Release 1.1
==============

Release 1.1 adds one late change to the specification, made as a
functional ECO on the routed die of release 1.0. ``CONTROL[15:12]`` becomes
``fail_mask``, one bit for each group, reset 0. The fail pin and
``STATUS[16]`` then count only the groups whose bit is clear, while fail
counting, the fail log and every other register are unchanged. The card
uses the mask to run a search in one group whose fails are expected while
the other groups' fails still raise the pin. Interface sections 4.4, 7.4
and 9.2 give the register and its timing. With every bit clear the die
behaves as release 1.0.

12.1 What differs from release 1.0
----------------------------------

The frozen RTL, model, bench and constraints of 1.0 stay as they are, so
that make rebuilds the 1.0 database exactly. The change is a set of
patches in ``eco/`` that make applies to copies in the build folder, and a
scripted ECO on the 1.0 layout, whose differences are listed in the
following table.

+-----------------------+------------------------------------------------------+
| Part                  | Change                                               |
+=======================+======================================================+
| spi_regs              | four flops ``fail_mask[3:0]`` written with the other |
|                       | CONTROL bits, and read back in bits 15:12            |
+-----------------------+------------------------------------------------------+
| sync_unit             | the fail register takes ``|(any_fail & ~fail_mask)`` |
+-----------------------+------------------------------------------------------+
| model, bench          | the model takes the mask; ``test=fail_mask`` checks  |
|                       | the pin to the edge                                  |
+-----------------------+------------------------------------------------------+
| netlist               | 21 cells: the four mask flops on leaves of the       |
|                       | CONTROL register's clock gates, a gate in front of   |
|                       | each input of the 1.0 OR of the group flags, a       |
|                       | decode of a CONTROL read and four AND-OR gates into  |
|                       | ``read_data[15:12]``; no 1.0 cell is removed,        |
|                       | resized or moved                                     |
+-----------------------+------------------------------------------------------+
| scan                  | the mask flops join the shortest chains between two  |
|                       | flops of their clock root, so the chains hold 608    |
|                       | flops, one 609                                       |
+-----------------------+------------------------------------------------------+
| spare cells           | 36 clusters, 288 spares with 108 tie cells           |
|                       | (integration notes, section 11)                      |
+-----------------------+------------------------------------------------------+
| repair                | buffers only, on the ECO's own nets                  |
+-----------------------+------------------------------------------------------+

12.2 ECO stages
---------------

``make eco`` first compares the rebuilt 1.0 ``final.def`` with the
release's sha256 and stops when they differ. It then synthesizes the
patched RTL, whose netlist is the reference for equivalence and names
each new register's data source and clock gate, and runs four stages in
``build/ixworth_seq_eco``. ``eco_edit`` edits the routed 1.0 database, with
every 1.0 cell locked: it adds the patch, places each new cell at the mean
place of the cells that it connects to and legalizes it into a free site,
puts the new flops into the chains, and places the spares. ``eco_route``
takes up the wires of the nets whose pins changed, routes them, and
repairs on extracted wires with every 1.0 cell and net held, so that
repair can only add buffers on the ECO's nets. ``eco_finish`` and
``eco_gds`` are the 1.0 finish and GDS steps on the ECO's database. The
ECO has its own sign-off configuration (``signoff/ixworth_seq_eco.toml``)
with the same locked limits and a frozen start at the rebuilt 1.0 layout.

13 Release 1.2
==============

Release 1.2 adds a second late change, made as a metal-only ECO on the
routed die of release 1.1 with the spare cells that 1.1 placed. A group
that parks with an error (a double error or an illegal opcode, interface
section 3.7) outputs no more vectors and counts no more fails, so a card
that watches only the fail pin read such a run as a pass. ``CONTROL[16]``
becomes ``fail_on_error``, reset 0 on the core reset. While it is set, a
group's error bit (``STATUS[8+g]``) raises the fail pin as a nonzero fail
count does, under the same ``fail_mask`` bit. Interface sections 3.7, 4.4,
7.4 and 9.2 give the register and its cycles. With the bit clear the die
behaves as release 1.1; host software writes the bit as 0 unless it wants
the error term.

13.1 What differs from release 1.1
----------------------------------

The frozen RTL, model, bench and constraints of 1.0, the 1.1 patches and
the 1.0 and 1.1 flow scripts stay as they are, so that make rebuilds 1.0
and then 1.1 exactly. The change is a second set of patches in ``eco/``
that make applies on top of the 1.1 patched copies, and a scripted
metal-only ECO on the 1.1 layout, whose differences are listed in the
following table.

+-----------------------+------------------------------------------------------+
| Part                  | Change                                               |
+=======================+======================================================+
| spi_regs              | one flop ``fail_on_error`` written with the other    |
|                       | CONTROL bits, and read back in bit 16                |
+-----------------------+------------------------------------------------------+
| sync_unit             | the fail register takes                              |
|                       | ``|((any_fail | (error & {4{fail_on_error}}))``      |
|                       | ``& ~fail_mask)``                                    |
+-----------------------+------------------------------------------------------+
| model, bench          | the model takes the bit; ``test=fail_on_error``      |
|                       | checks the pin to the edge, and ``test=fail_mask``   |
|                       | writes bit 16 as 0                                   |
+-----------------------+------------------------------------------------------+
| netlist               | no cell added, removed, resized or moved: 15 spare   |
|                       | gates, a spare buffer and a spare scan flop of six   |
|                       | clusters are taken off their tie nets and wired in.  |
|                       | Each group's                                         |
|                       | 1.1 mask gate takes ``any_fail | (error &``          |
|                       | ``fail_on_error)`` from a NAND2 pair and an          |
|                       | inverter, and ``read_data[16]`` takes the 1.1 data   |
|                       | OR ``fail_on_error`` on a CONTROL read in the same   |
|                       | form                                                 |
+-----------------------+------------------------------------------------------+
| scan                  | the spare flop joins chain 1 after a flop of its own |
|                       | clock leaf, so the chains hold 608 flops, two 609    |
+-----------------------+------------------------------------------------------+
| routing               | only the 44 nets whose pins changed are routed       |
|                       | again; every other net keeps its 1.1 wires           |
+-----------------------+------------------------------------------------------+
| spare cells           | 271 spares are left in 30 whole clusters and six     |
|                       | used ones (integration notes, section 11)            |
+-----------------------+------------------------------------------------------+

13.2 ECO stages
---------------

``make eco12`` first compares the rebuilt 1.1 ``final.def`` with the
release's full sha256 (``eco/metal_settings.tcl``) and stops when they
differ. It then synthesizes the 1.2 patched RTL, whose netlist is the
reference for equivalence and names the new register's data source and
clock gate, and runs its stages in ``build/ixworth_seq_eco12``.
``eco12_edit`` wires the spares that ``eco/metal_settings.tcl`` names by
hand into the routed 1.1 database, with no cell added or moved, links the
spare flop into a chain, and takes off the wires of the changed nets.
``eco12_route`` reads the edit's DEF into a session of its own, holds every
other routed net as special wires, and routes the changed nets alone.
``eco12_splice`` puts their wiring into the edit's DEF and sets the 1.1
dont_touch marks again. ``eco12_finish`` and ``eco12_gds`` are the finish
and GDS steps of 1.0 and 1.1. The change has its own sign-off
configuration (``signoff/ixworth_seq_eco12.toml``) with the same locked
limits and a frozen start at the rebuilt 1.1 layout that keeps its base
layers.

14 100 MHz grade
================

Release 2.0 is a 100 MHz speed grade with the function of release 1.2 and
no change to its RTL. The flow lays it out anew with clk, rclk_w and rclk_e
at 10.0 ns, in the die, pad ring, pads and pin order of release 1.0, so
that the package and the card stay as they are. The other targets of
section 1.2 hold at 100 MHz, and crossings and asynchronous pins are
bounded by one clk period of 10.0 ns. The 87.5 MHz die of release 1.2 is
still built and signed off from the same sources.

The budgets below are derived as in section 9, at the same Liberty points
and derates, for a period 1.428 ns shorter. They are planning estimates,
which the sign-off timing of the grade replaces. A budget that starts from
a built layout names it. The 1.0 release is the release build of commit
``ad214b6`` (section 1.2, timing_reports.rst, section 7), and 7d0dac9 the
sign-off run of that commit's layout (timing_reports.rst, section 2).

14.1 SRAM read
--------------

The vector SRAM's clock-to-output at the slow corner is 9.05 ns (at 0.15 ns
of clock slew and 5 fF), so 10.0 - 0.35 - 1.05 x 9.05 = 0.15 ns of the
period remain for the read. After the scan swap line_raw is a
sg13g2_sdfrbpq_1, whose setup at the slow corner, with 0.15 ns on CLK, is
0.31 ns with the SRAM's output slew of 0.07 ns on D and 0.34 ns with 0.15
ns. The read therefore fails by 0.16 to 0.19 ns before any wire or clock
derate, and placement cannot close it.

The read is closed by a scheduled clock latency X. The clock pins of each
vector SRAM (A_CLK and A_BIST_CLK, which share a net) are clocked X ahead
of the mean clock of the line_raw registers that its A_DOUT pins reach.
line_raw loads only while its group runs or captures, so it sits behind
inferred clock gates of eight flops each. The SRAM clock cannot share them,
because it also serves SPI writes and BIST. X therefore lies in cells that
the two clocks do not share, and after the derate only 0.95 X counts.

The 1.0 release read had +1.133 ns of sign-off slack at 11.428 ns. With the
same setup, wire and clocks it has 1.133 - 1.428 = -0.295 ns at 10.0 ns.
Then 0.95 X >= 0.295 ns gives X >= 0.31 ns with no margin, and 0.95 X >=
0.395 ns gives X >= 0.42 ns with 0.1 ns of margin. The budget of the read
is listed in the following table.

+----------------------------------------------------------------------+----------------------------+----------------------------------+
| Path                                                                 | at 11.428 ns               | at 10.0 ns                       |
+======================================================================+============================+==================================+
| period left after the SRAM clock-to-output with OCV                  | 1.58 ns                    | 0.15 ns                          |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| the same after the setup of line_raw, 0.31 to 0.34 ns                | 1.24 to 1.27 ns            | -0.19 to -0.16 ns                |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| read, A_DOUT to line_raw (1.0 release)                               | +1.133 ns                  | -0.295 ns + 0.95 X, +0.104 ns at |
|                                                                      |                            | X = 0.42 ns                      |
+----------------------------------------------------------------------+----------------------------+----------------------------------+

The layout sets X to 0.46 ns +/- 0.04 ns at the slow corner, on placement
estimates once the clock tree is built (``sram_lead`` and
``sram_lead_tolerance`` in ``flow/settings_100.tcl``), so that the low end
keeps 0.42 ns. The tolerance is that wide because the cells that set the
lead move it in steps of 0.02 to 0.1 ns, and a lead outside it stops the
stage. The clock tree stage writes the lead of each SRAM to
``reports/cts_sram_lead.txt``, and the project's clock tree check reports
it as built at the slow and fast corners.

The 0.95 X above is a planning figure. On the built die the credit is the
late-derated delay of line_raw's own branch less the early-derated delay
of the SRAM's own branch, taken on the worst flop rather than on the mean,
and 70 to 79 % of X counted on the first full build of the grade. Its
slack, not X, is therefore the figure that sign-off judges, and the read
kept more than 0.1 ns there.

14.2 Paths into the SRAM
------------------------

Every path that ends at a vector SRAM pin is captured X earlier and pays X,
while hold into the macro gains X. These paths are A_ADDR and A_MEN from
any register, the next-address path from the match-wait decision, A_DIN
from the SPI write data through the SEC-DED encoder, and the BIST pins
A_BIST_* from mbist. The 1.0 reports named neither A_DIN nor A_BIST_*, and
the timing reports of the grade list both in every mode and corner. The
following table takes X at 0.46 ns, the middle of its tolerance. A_BIST_EN
has no timing check in the SRAM's Liberty, so no mode times it, and the
BIST enable sequence and the BIST runs of the bench cover it.

+----------------------------------------------------------------------+----------------------------+----------------------------------+
| Path                                                                 | at 11.428 ns               | at 10.0 ns                       |
+======================================================================+============================+==================================+
| A_ADDR and A_MEN setup from any register (1.0 release)               | +2.589 ns                  | +1.161 ns - X = +0.70 ns         |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| next address from the match-wait decision (section 9.2, 1.0 release) | 6.18 ns, +6.253 ns         | 4.75 ns - X = 4.29 ns, +4.37 ns  |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| A_ADDR hold at the slow and fast corners (1.0 release)               | +0.400 and +0.154 ns       | the same plus X                  |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| A_DIN and A_BIST_* setup                                             | not reported               | pays X                           |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| fail-log SRAM read, no lead (section 9.1, 1.0 release)               | 4.10 ns, +3.773 ns         | 2.67 ns, +2.345 ns               |
+----------------------------------------------------------------------+----------------------------+----------------------------------+

14.3 Clock tree and skew
------------------------

Insertion and skew are measured over the same sinks as on the 87.5 MHz
die, every register and SRAM clock pin of clk, so X and the spread of every
other sink share the 0.6 ns skew target. Delay cells in front of the clock
gates of line_raw therefore bring the mean clock of its registers to 0.05
ns ahead of the latest other sink (``sram_lead_spread``), and the vector
SRAM clock pins then stand about X + 0.05 ns ahead of that sink. line_raw's
own spread of a few tens of picoseconds makes its latest flops the latest
sinks of the tree, so the skew is X plus that spread, 0.47 to 0.56 ns over
the tolerance of X. The rest of the tree sets the insertion. The budget is
listed in the following table.

+----------------------------------------------------------------------+----------------------------+----------------------------------+
| Part                                                                 | at 11.428 ns               | at 10.0 ns                       |
+======================================================================+============================+==================================+
| lead X of the vector SRAM clock pins                                 | none                       | 0.46 ns +/- 0.04 ns              |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| skew, every register and SRAM clock pin, limit 0.6 ns (1.0 release)  | 0.306 ns                   | X + spread, 0.47 to 0.56 ns      |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| clock insertion from the clk pad (1.0 release)                       | 2.374 ns                   | at most 3.5 ns                   |
+----------------------------------------------------------------------+----------------------------+----------------------------------+

14.4 Sample inputs
------------------

The sampled levels arrive 5.1 ns after the returned clock at the pins, and
the setup slack of section 9.5 becomes 3.49 ns + 0.95 R, less the delay
cells that hold needs. On the 7d0dac9 layout sample_g0[1] had +1.414 ns
into its capture flop, -0.01 ns at 10.0 ns. These paths are closed at the
pads, with the capture flops beside their input cells and the tree latency
R of the returned clock delaying the capture edge. R is bounded by hold at
the fast corner against the 0 ns minimum input delay.

Each scan chain enters at a sample pad (section 6.1), whose core pin also
reaches the SCD pin of the chain's first flop through the delay cells that
hold the scan-in path in shift. The functional mode times these eight paths
against a bound of one period. The core pin is reached 6.14 ns after the
returned clock, and the SCD pin is required 11.10 ns after it
(eco_shift_hold.rst), or 9.67 ns at 10.0 ns. The 7d0dac9 layout had about
3.8 ns of delay cells between the two (+1.145 ns on sample_g2[1] into
chain 5), which would fail by 0.28 ns at 10.0 ns.

In func and bist scan_en is held at 0, so no scan flop takes SCD. The func
and bist constraints of the grade declare the paths from the sample pins to
the SCD pins false for that reason, the one exception that the grade adds.
The sign-off command requires a bound on every path between two clocks, so
the false path must not cover a crossing. On the grade each chain therefore
opens with the flop that captures its scan-in pad, clocked by the pad's own
returned clock, and every scan-in path lies inside one clock
(``scan_head_capture`` in ``flow/settings_100.tcl``). The clock tree stage
meets the shift hold of these paths before hold repair, with delay cells in
front of each first SCD pin alone (``flow/scan_in_hold.tcl``). The D
pins of the capture flops keep their functional timing and carry delay
cells of their own, which functional hold at the fast corner and the
capture cycle need as well as scan shift (section 15.3).
``scripts/scan_in_proof.tcl`` shows on the layout that exactly eight SCD
pins are reached from the sample pins, one at the head of each chain and
each in its capture flop's clock, and that the SCE pins of those flops are
driven from the scan_en pad through buffers and pairs of inverters alone.
Shift still times the scan-in paths at 40 ns.

14.5 Other budgets
------------------

The other budgets of section 9 and the remaining interfaces are listed in
the following table, with setup at the slow corner and hold at the fast
corner.

+----------------------------------------------------------------------+----------------------------+----------------------------------+
| Path                                                                 | at 11.428 ns               | at 10.0 ns                       |
+======================================================================+============================+==================================+
| root-gate enable logic and wire (section 9.3)                        | 7.31 ns                    | 5.88 ns                          |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| drive outputs, setup with L from 0.5 to 1.0 ns (section 9.4)         | 5.08 to 4.56 ns            | 3.66 to 3.13 ns                  |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| drive outputs, setup west and east, hold (1.0 release)               | +3.153, +3.250, +0.342 ns  | +1.725, +1.822, +0.342 ns        |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| start, halt, rst_n and spi_cs_n, and fail (1.0 release)              | +3.991 and +5.456 ns       | +2.563 and +4.028 ns             |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| spi_mosi and spi_miso at 25 MHz, 18 ns each way (1.0 release)        | +16.473 and +15.677 ns     | unchanged                        |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| scan shift at 25 MHz (1.0 release)                                   | +11.386 ns                 | unchanged                        |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| capture cycle, former crossings (1.0 release)                        | +1.954 ns                  | +0.526 ns                        |
+----------------------------------------------------------------------+----------------------------+----------------------------------+

The capture cycle is timed at 10.0 ns, with the outputs still strobed 22 ns
after the edge that launches them. Its worst path on the 1.0 release was
the SRAM read, which the lead closes as in func.

14.6 Power
----------

Dynamic power scales with the clock, by 100 / 87.5 = 1.143 for each
workload, so the ratios to full load stay near those of release 1.2.
Leakage does not scale, which would lower them slightly, but the grade's
own cells (the lead and gate delay cells on the tree, which run at idle
too) can move them either way, so the planning figures carry no more than
a point. Static IR drop rises
by the same factor. The planning estimate in the following table scales
the figures of the release 1.2 build (README, 1.2 column, and
runs/release_1_2.rst), taking all of their power as dynamic. The limits
apply at 100 MHz.

+--------------------------------------------+--------------------------+--------------------------+------------------------------------+
| Figure                                     | 1.2 at 87.5 MHz          | at 100 MHz               | Limit                              |
+============================================+==========================+==========================+====================================+
| sign-off power at full load                | 167.38 mW                | about 191 mW             | none                               |
+--------------------------------------------+--------------------------+--------------------------+------------------------------------+
| total power, full load, one group, idle    | 183.0, 59.0 and 17.5 mW  | about 209, 67 and 20 mW  | none                               |
+--------------------------------------------+--------------------------+--------------------------+------------------------------------+
| idle and one-group standard-cell power     | 11.7 % and 34.1 %        | about 11.7 % and 34.1 %  | at most 15 % and 40 % of full load |
+--------------------------------------------+--------------------------+--------------------------+------------------------------------+
| VDD IR drop at full load and 1.25 times    | 0.235 % and 0.545 %      | about 0.27 % and 0.62 %  | at most 1.6 % and 2 %              |
+--------------------------------------------+--------------------------+--------------------------+------------------------------------+

The bench runs of the grade take ``+period_ns=10.0``, so the activity and
the power window are at 100 MHz. The figures as built stand in the 2.0
column of the README.

14.7 Card limits
----------------

The card's round trip is fixed in nanoseconds, while REALIGN_DEPTH counts
cycles. D = 24 is already the top of the accepted range (section 1.1), so
the limits in the following table shorten at 100 MHz and the RTL stays as
it is. The bench models the round trip in cycles, which is what the design
sees.

+----------------------------------------------------------------------+----------------------------+----------------------------------+
| Limit                                                                | at 87.5 MHz                | at 100 MHz                       |
+======================================================================+============================+==================================+
| period of clk, rclk_w and rclk_e                                     | 11.428 ns                  | 10.0 ns                          |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| round trip that D = 24 leaves, 15 cycles (section 2.3)               | 170 ns                     | 150 ns                           |
+----------------------------------------------------------------------+----------------------------+----------------------------------+
| wrap of the 28-bit vector count                                      | 3.07 s                     | 2.68 s                           |
+----------------------------------------------------------------------+----------------------------+----------------------------------+

A card whose round trip lies between 150 and 170 ns is calibrated at 87.5
MHz but fails the calibration at 100 MHz, where M exceeds D (interface
specification, sections 5.3 and 10).

15 1024-line part
=================

Release 3.0 is a derivative of the 100 MHz grade for a card that runs
shorter programs. Each group's vector SRAM is RM_IHPSG13_1P_1024x64_c2_bm_bist
(784.48 x 336.46 um) in place of the 2048 x 64 macro, in a die of its own,
smaller outline. Everything else is the 2.0 grade's: the function of release
1.2, four groups of four channels, the 512 x 32 fail logs, REALIGN_DEPTH 24,
clk, rclk_w and rclk_e at 10.0 ns, the 63 signal and 18 supply pads on the
edges of section 8.2, and every target of section 14. The level is
ixworth_seq_1k, and its top and core modules, modes, clocks and ports are
those of ixworth_seq. The 87.5 MHz die and the 2.0 die are still built and
signed off from the same sources.

15.1 Function
-------------

A vector address is 10 bits wide, and the program of a group holds lines 0
to 1023. What differs from the interface specification of release 1.2 is
listed in the following table. Every other rule, register and cycle is
unchanged.

+------------------------------+---------------------------------------------------------+
| Item                         | Outcome on the part                                     |
+==============================+=========================================================+
| ``VEC_WRITE``,               | a line of 1024 or above is refused with ``BAD`` in the  |
| ``VEC_WRITE_RAW``,           | status byte and makes no memory access, as any address  |
| ``VEC_READ``                 | outside the range does; lines 0 to 1023 are accepted    |
|                              | under the busy rule                                     |
+------------------------------+---------------------------------------------------------+
| ``START_ADDR``               | [9:0], reset 0; bit 10 and above of a write are         |
|                              | ignored and read 0                                      |
+------------------------------+---------------------------------------------------------+
| ``JMP``, ``CALL``, ``MWAIT`` | the target is operand[9:0]; operand bit 10 is ignored,  |
| targets                      | so a target ``t`` runs line ``t mod 1024``              |
+------------------------------+---------------------------------------------------------+
| next address                 | addresses wrap from 1023 to 0: line 1023 is followed by |
|                              | line 0, and so are a loop start, a return address and a |
|                              | timeout exit taken at 1023                              |
+------------------------------+---------------------------------------------------------+
| ``ID``                       | 0x4958534B, against 0x49585351 on the 2048-line parts,  |
|                              | so that software can refuse a 2048-line program before  |
|                              | loading it                                              |
+------------------------------+---------------------------------------------------------+
| ``BIST_WORDS``               | [9:0] last address tested, reset 1023; bit 10 and above |
|                              | of a write are ignored and read 0                       |
+------------------------------+---------------------------------------------------------+
| BIST                         | March C- on addresses 0 to ``BIST_WORDS`` of each       |
|                              | vector memory and 0 to the lesser of ``BIST_WORDS`` and |
|                              | 511 of each fail log, so that after reset it covers all |
|                              | 1024 words of the vector memories                       |
+------------------------------+---------------------------------------------------------+
| ``BIST_RESULT``              | unchanged: [3:0] vector memory fail, [7:4] fail-log     |
|                              | memory fail, one bit for each memory                    |
+------------------------------+---------------------------------------------------------+

``LOG_READ`` keeps its range of records 0 to 511. A program written for
2048 lines runs on the part only if it uses lines 0 to 1023 alone and no
target of 1024 or above, since such a target is taken modulo 1024 with no
error. A host tells the parts apart by ``ID`` and refuses such a program.

The RTL of the part is the RTL of release 1.2 with one patch: the package's
address width, the vector memory wrapper on the 1024-line macro, the range
check of the SPI memory commands, the ``ID`` value and the width and reset of
``BIST_WORDS`` and of mbist's address. The model gets the same depth in a
patch of its own.

15.2 Timing at 10.0 ns
----------------------

The 1024-line macro reads in 7.27 ns at the slow corner at the least clock
slew and load of its table, or 7.63 ns with the derate, against 9.05 ns for
the 2048-line macro. Its setup and hold tables are those of the larger
macro. The read into line_raw therefore keeps 10.0 - 0.35 - 7.63 = 2.02
ns, and 1.68 to 1.71 ns after the setup of line_raw, for the wire from
A_DOUT and the clock skew. As built, with a clock slew of 0.106 ns at A_CLK
and 0.019 pF on A_DOUT, the read takes 7.733 ns with the derate, which
leaves about 0.1 ns less. The scheduled SRAM
clock latency of section 14.1 is not needed. The part's clock tree is
balanced with no lead, the SRAM clock pins among its sinks, and its skew
is held against the 0.306 ns of release 1.0 within the same limits of 3.5
ns insertion and 0.6 ns skew. With no lead, every path into the SRAM keeps
the slack of section 14.2 before X, and hold into the macro loses the X
that it gained there.

The budgets are listed in the following table with the figures of the
part's first full build (``runs/part_1k.rst``, project timing reports on
the flow's extraction without the port nets). The other budgets are those
of section 14.5.

+----------------------------------------------------------+----------------------------+----------------------------+
| Path, setup at slow and hold at fast                     | Budget                     | First build                |
+==========================================================+============================+============================+
| vector SRAM read, A_DOUT to line_raw                     | 1.68 to 1.71 ns before     | +1.223 ns                  |
|                                                          | wire and skew              |                            |
+----------------------------------------------------------+----------------------------+----------------------------+
| SRAM address setup and hold                              | +1.16 ns, +0.154 ns        | +1.861 ns, +0.179 ns       |
+----------------------------------------------------------+----------------------------+----------------------------+
| next address, match-wait decision to A_ADDR and A_MEN    | +4.83 ns                   | +5.478 ns                  |
+----------------------------------------------------------+----------------------------+----------------------------+
| A_DIN from the SPI write data, setup and hold            | positive                   | +1.977 ns, +0.229 ns       |
+----------------------------------------------------------+----------------------------+----------------------------+
| A_BIST_* from mbist, setup and hold                      | positive                   | +4.918 ns, +0.156 ns       |
+----------------------------------------------------------+----------------------------+----------------------------+
| fail-log read                                            | +2.35 ns                   | +2.206 ns                  |
+----------------------------------------------------------+----------------------------+----------------------------+
| drive outputs, setup and hold                            | +1.73 ns, +0.34 ns         | +1.904 ns, +0.334 ns       |
+----------------------------------------------------------+----------------------------+----------------------------+
| clock insertion and skew, registers and SRAM clock pins  | at most 3.5 and 0.6 ns     | 2.120 ns, 0.317 ns         |
+----------------------------------------------------------+----------------------------+----------------------------+

15.3 Sample inputs
------------------

The sampled levels keep the method of the 2.0 grade: capture flops beside
their input cells, clocked by the returned clock through its own tree, with
delay cells in front of their D pins. Those cells are not there for scan
shift alone, as section 14.4 of release 2.0 stated. Three checks need them:

- Functional hold at the fast corner. The sampled level may change 0 ns
  after the returned clock at the pin, and the capture edge comes R after
  it, 0.56 to 0.66 ns on the part at the fast corner. Sign-off times the pad
  paths without the nets between port and pad, so the pad alone does not
  cover R and its margin, and about 0.85 ns of cells are needed.
- The capture cycle. In test mode the capture flops take clk through their
  test clock mux about 1.9 ns after the core registers, with the same 0 ns
  minimum input delay, and a bare D pin fails hold at the fast corner by
  about 0.9 ns.
- Scan shift, whose tester strobes have 0 ns minimum input delay too.

The part therefore adds no exception to the constraints of the 2.0 grade.
On the first full build the D pins carry about 3.2 ns of cells at the slow
corner, and the budget at 10.0 ns is 10.0 - 0.35 - 5.1 + R - pad - cells -
setup. Its slack is +1.370 ns on the extraction without the port nets,
which is what sign-off reads, and +0.007 ns on the flow's own extraction,
which adds about 1.8 ns of pad delay for the port net's 1.85 pF. Hold at
the fast corner is +0.62 ns or more. The 2.0 die had +1.438 ns and +0.075
ns. The project's pad path report gives each channel pad's register, wire
and slack (``make pad_paths``).

15.4 Floorplan
--------------

The core area follows from the macros and the placed cells, as derived in
the following table.

+--------------------------+--------------------------------------------+---------------+
| Item                     | Derivation                                 | Area          |
+==========================+============================================+===============+
| vector SRAMs             | 4 x 784.48 x 336.46 um                     | 1.0558 mm2    |
+--------------------------+--------------------------------------------+---------------+
| fail-log SRAMs           | 4 x 416.64 x 191.34 um                     | 0.3189 mm2    |
+--------------------------+--------------------------------------------+---------------+
| standard cells           | 21,897 cells at the part's first global    | 0.4707 mm2    |
|                          | placement (0.479 mm2 on the 2.0 die)       |               |
+--------------------------+--------------------------------------------+---------------+
| core at 53% utilization  | 1.8454 mm2 / 0.53, a square of 1866 um,    | 3.4839 mm2    |
|                          | laid as 3887 sites by 494 rows (1865.76 by |               |
|                          | 1867.32 um, 52.97%)                        |               |
+--------------------------+--------------------------------------------+---------------+
| die                      | core plus at least 364.8 um on every side  | 2596 um,      |
|                          | (pad row offset 140 um, I/O cells 180 um,  | 6.739 mm2     |
|                          | core ring 44.8 um)                         |               |
+--------------------------+--------------------------------------------+---------------+

The first placement ran on a trial core of 3897 sites by 495 rows (1870.56
by 1871.10 um), the plan's estimate, and filled 52.7% of it. The outline
band of the part's limits, 6,690,000 to 6,830,000 um2, is a die of 2,587
to 2,613 um. The floorplan check in CI holds the start utilization at
global placement to 53% within half a point.

The die is limited by its core, not by its pads. Each edge has 1956 um
between the corner cells, which holds 24 slots of 81 um with 6 um of filler
at either end, 96 in all against 81 pads. The pads are allotted to the
edges as listed in the following table.

+-------+--------+-----+-----+-------+-------+------+------+
| Edge  | Signal | VDD | VSS | IOVDD | IOVSS | Used | Free |
+=======+========+=====+=====+=======+=======+======+======+
| west  | 18     | 1   | 1   | 2     | 2     | 24   | 0    |
+-------+--------+-----+-----+-------+-------+------+------+
| south | 17     | 2   | 2   | 0     | 0     | 21   | 3    |
+-------+--------+-----+-----+-------+-------+------+------+
| east  | 18     | 1   | 1   | 2     | 2     | 24   | 0    |
+-------+--------+-----+-----+-------+-------+------+------+
| north | 10     | 1   | 1   | 0     | 0     | 12   | 12   |
+-------+--------+-----+-----+-------+-------+------+------+
| total | 63     | 5   | 5   | 4     | 4     | 81   | 15   |
+-------+--------+-----+-----+-------+-------+------+------+

The west edge carries, from south to north, drive_g1[2:0] and sample_g1[0],
the I/O supply pair, VSS, rclk_w, fclk_w, VDD, the twelve channel pads of
group 0 and the second I/O supply pair. The other eight pads of group 1
wrap round the corner onto the west end of the south edge in the same
channel order (drive_g1[3], sample_g1[1], drive_g1[5:4], sample_g1[2],
drive_g1[7:6], sample_g1[3]). The east edge and the east end of the south
edge mirror this for groups 2 and 3. The south edge has clk in slot 12, 41
um west of the core's centre line since 24 slots have no middle one, with a
VSS and VDD pair on each side. The north edge carries the ten pins of
section 8.2 between one VDD and one VSS pad. Every edge has one core VDD
and one core VSS pad at least.

The 1.0 arrangement does not fit as it stands. Two vector SRAMs side by
side take 1569 um of the 1866 um core, so only 297 um remain for the bands
beside them and the gap between them, against 717 um on the 2.0 die. The
part's arrangement follows the data flow:

- The vector SRAMs stand 120 um in from the west and east core edges, as
  on the 1.0 die, which leaves 80 um of rows outside their halos for the
  registers of the west and east pads. The two SRAMs of a strip are then
  56 um apart, a gap of halos with no rows.
- The north strip stands at the north core edge, which faces no channel
  pad, with its pins facing down. The south strip is lifted by a band of
  121 um, since the eight wrapped pads of each side face it, with its pins
  facing up. Every core edge that faces a channel pad thus keeps a band of
  rows between it and the macros, which the floorplan check holds
  (``pad_row_band``).
- Each group's logic sits in the middle band, 1070 um tall, against its
  SRAM's pin edge, on its own side and next to its channel pads.
- The fail-log SRAMs stand back to back across the middle band, 24 um
  apart, centred under their vector SRAMs, each with its pins toward its
  group.
- The sync unit, the SPI port and mbist are left to the placer, which puts
  them in the 345 um column between the fail-log pairs, the centre of the
  middle band. The SPI and BIST buses reach the groups through the middle
  band, and the north pins reach it through the gap between the north
  SRAMs.
- The root clock gates sit in the south band above the clk pad, and the
  clock trunk runs from there through the gap between the south SRAMs.
- TopMetal1 and TopMetal2 carry the grid over the SRAMs.

A second arrangement put the fail-log SRAMs in line with the outer edges of
their vector SRAMs, which widens the centre column to 712 um. Both were
built to global route with the same settings. The first had no gcell edge
over its adjusted capacity and +0.781 ns of setup after the tree (the SPI
write data into group 1's A_DIN). The second had two edges one track over
and +1.442 ns. The first is kept, since the route stage stops on any edge
over its adjusted capacity (``runs/part_1k.rst``).

15.5 Power
----------

The part runs at 100 MHz with the workloads of section 7.2, so its power
is that of the 2.0 die less what the smaller vector SRAMs and the shorter
wires save. The planning figures are those of section 14.6, and the ratios
to full load stay near those of the 2.0 die. The figures as built stand in
the 3.0 column of the README.

16 Releases 1.4, 2.2 and 3.2
============================

Releases 1.4, 2.2 and 3.2 are the 87.5 MHz die, the 100 MHz grade and the
1024-line part with the start and SEC_COUNT rules of the interface
specification met (sections 9.2 and 3.6) and scan_en timed in shift. Each
part is laid out anew from its RTL in the outline, pad ring, pins and pin
order of the release that it replaces (1.3, 2.1 and 3.1), with the supply
straps of section 7.4. Function, registers and cycles are otherwise those of
release 1.2, and of section 15.1 on the 1024-line part.

16.1 Start and run mask
-----------------------

sync_unit loads a copy of CONTROL.run_mask (run_mask_q) at every clk edge.
A start that launches in the cycle ending at edge a-1 sends its pulse to the
groups in run_mask_q & ~running, and the gate request that opens the groups'
root clock gates in the cycle before takes the same copy, so each group of
the start takes its pulse at edge a with its gate open. A CONTROL write that
the port executes in the cycle ending at edge m thus starts the groups of
the new mask for m <= a-3 and those of the old mask for m >= a-2. The bench
writes run_mask at every edge from a-4 to a against a pin start and against
a start that a drain held (test=start_mask, run as test=spi_busy_mask).

16.2 SEC_COUNT
--------------

seq_fetch counts every first decode of a line with a single error, the line
that parks its group with an illegal opcode included. The count clears at a
start and at a soft reset, and holds at 0xFFFF. test=sec_park, run as
test=secded_park, parks each group on such a line.

16.3 scan_en in shift
---------------------

The shift constraints of the three parts (``constraints/release_1_4`` and
``constraints/release_2_2``, the latter shared by 2.2 and 3.2) take scan_en
among the tester inputs, with 18 ns of input delay at most and 0 ns at least
against clk. The path from the pad to the SE pins of about 4,900 scan flops
and the SCE pins of the clock gates has 22 ns less the 0.35 ns of setup
uncertainty. Its hold at the fast corner fell short by about the clock
insertion, 0.6 to 0.8 ns after the tree. Delay cells
(sg13g2_dlygate4sd3_1) right after the scan_en pad meet it with the hold
margin of 0.1 ns ahead of hold repair, since each delays the whole tree,
and the stage reports the slack before and after them
(``reports/cts_scan_en_hold.txt``).

16.4 Layout
-----------

Each part takes the stages and settings of the die that it replaces, with
a file of its own read last (``flow/settings_1_4.tcl``, ``settings_2_2.tcl``
and ``settings_3_2.tcl``). Repair sees the new shift mode. The cell density
under the upright TopMetal1 straps is held to 25 %, and to 20 % on the
1024-line part, in the middle band, since their via stacks to the rails take
the tracks below them. The tree of the 100 MHz die is balanced to 0.2 ns,
so that the SRAM clock lead of section 14.3 and the spread of every other
sink stay within the 0.6 ns skew target. The 87.5 MHz die carries the spare
clusters of the 100 MHz grade, and the limits of the test_mode net, which
case analysis holds constant in every mode, are repaired with the case
lifted. On 2.2 and 3.2 the scan_en delay cells stand on every SCE path of
the chains' first flops, and the scan-in proof of section 14.4 counts them
as buffers, since each has one input and does not invert. The supply
straps are drawn on the routed die by the strap stages of section 7.4, and
a signal net that crosses a strap is routed again with every other net held.

