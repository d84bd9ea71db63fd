.. ===========================================================================
.. relayout.rst    faults of the shipped parts and their new layouts
.. ===========================================================================

=========================================
Releases 1.4, 2.2 and 3.2: faults, layout
=========================================

1 Faults
========

Two design faults and one missing timing check held on every shipped part
(1.3, 2.1 and 3.1), which carry the 1.2 RTL or its 1024-line patch.

A start took its groups from run_mask in two cycles. The start pulse,
``start <= {4{launch}} & run_mask & ~running``, took the mask of the cycle
ending at a-1, while the group's root gate passed edge a only if the gate
request (``run_mask & {4{start_event_q | pending_q | fire_q}}``) had been
set from the mask of the cycle ending at a-2. A CONTROL write that the port
executed in the cycle ending at edge m = a-2 therefore started only the
groups in both masks. The mend (``eco/rtl_1_4.patch``) registers run_mask
every cycle (run_mask_q) and uses that copy for the pulse and for the
fire_q term of the gate request, so the pulse and the gate of edge a take
the same mask. The other terms of the groups' gate requests were read for
the same fault: start, running, draining, command_soft_reset and soft_busy
in sync_unit, access_request in spi_regs, whose group register is loaded at
the same edge, and the BIST enable in clk_rst each open the gate from the
same register as the action that they carry, so run_mask was the one value
taken in two cycles.

SEC_COUNT counted on ``emit && first_decode && parity_error``, and emit
excludes a line with an error, so a corrected line that then parked its
group with an illegal opcode was not counted. The mend counts every first
decode with a single error.

The shift constraints held scan_en at 1 by case analysis, and func, bist
and capture hold it at 0, so no mode timed it. With scan_en among the
tester inputs of shift (``constraints/release_1_4/shift.sdc``), a trial
timing of the released dies' final databases found::

  die   setup from scan_en (slow)   hold from scan_en (fast)
  1.2   +12.986 ns                  -0.962 ns
  2.0   +15.271 ns                  -0.758 ns

The hold shortfall is the clock insertion at the fast corner, which the
path from the pad through a few buffers does not reach.

2 Tests
=======

The bench patch (``eco/tb_1_4.patch``) adds test=start_mask, a CONTROL
write at every edge from a-4 to a in both directions between run masks 0x6
and 0xC, against a pin start and against a start that a drain held, 20
cases, and test=sec_park, a corrected illegal-opcode line in each group.
The bench keeps twelve runs, so test=secded_park runs secded and then
sec_park, and test=spi_busy_mask runs spi_busy and then start_mask, with
rst_n held low between them. ``make relayout_bench_bad`` runs both on the
RTL that each part replaces, with the 1.4 bench::

  r14 test=secded_park fails on the replaced RTL: BENCH FAIL sec_park group 0: SEC_COUNT reads 0, expected 1, cycle 122103 (1395394.8 ns)
  r14 test=spi_busy_mask fails on the replaced RTL: BENCH FAIL start_mask pin m=a-2: groups 2 started, expected 1 2 or 2 3, cycle 112677 (1287668.3 ns)
  r22 test=secded_park fails on the replaced RTL: BENCH FAIL sec_park group 0: SEC_COUNT reads 0, expected 1, cycle 138601 (1386010.0 ns)
  r22 test=spi_busy_mask fails on the replaced RTL: BENCH FAIL start_mask pin m=a-2: groups 2 started, expected 1 2 or 2 3, cycle 128109 (1281090.0 ns)
  r32 test=secded_park fails on the replaced RTL: BENCH FAIL sec_park group 0: SEC_COUNT reads 0, expected 1, cycle 138601 (1386010.0 ns)
  r32 test=spi_busy_mask fails on the replaced RTL: BENCH FAIL start_mask pin m=a-2: groups 2 started, expected 1 2 or 2 3, cycle 140149 (1401490.0 ns)

On the replaced RTL start_mask fails 4 of its 20 cases, the m = a-2 case of
each start and direction, where only group 2 starts, and sec_park reads
SEC_COUNT 0 in every group with GSTATUS[4] set. ``make relayout_bench``
passes both runs on all three parts' sources.

3 Layout runs
=============

Each part was laid out anew by the flow's stages with its own settings
file. The route stage stops on any gcell edge over its adjusted capacity at
its first global route. The runs are listed in the following table, in
order; each changed one thing.

+------+---------------------------------------------+------------------------------+
| Part | Settings of the run                         | Result                       |
+======+=============================================+==============================+
| 1.4  | 1.0 settings, spare clusters, repair sees   | 1 edge over                  |
|      | the new shift mode                          |                              |
+------+---------------------------------------------+------------------------------+
| 1.4  | delay cells after the scan_en pad           | 2 edges over, both in strap  |
|      |                                             | columns                      |
+------+---------------------------------------------+------------------------------+
| 1.4  | strap columns at 25 % in the middle band    | routed; sign-off electrical  |
|      | and the channel between the south SRAMs     | failed, 2.947 ns slew on the |
|      |                                             | test_mode net (2.507 ns)     |
+------+---------------------------------------------+------------------------------+
| 1.4  | test_mode net's limits repaired with its    | routed, kept                 |
|      | case lifted                                 |                              |
+------+---------------------------------------------+------------------------------+
| 2.2  | 2.0 settings, repair sees the new shift     | routed                       |
|      | mode                                        |                              |
+------+---------------------------------------------+------------------------------+
| 2.2  | delay cells after the scan_en pad           | 47 edges over, all in strap  |
|      |                                             | columns                      |
+------+---------------------------------------------+------------------------------+
| 2.2  | strap columns at 25 %, window down to 860   | routed; clock tree check     |
|      | um                                          | failed, skew 0.688 ns        |
+------+---------------------------------------------+------------------------------+
| 2.2  | trial, registers' mean 0.0 ns below the     | 1 edge over                  |
|      | latest other sink                           |                              |
+------+---------------------------------------------+------------------------------+
| 2.2  | trial, registers' mean 0.10 ns below it     | routed; skew 0.674 ns        |
+------+---------------------------------------------+------------------------------+
| 2.2  | tree balanced to 0.2 ns                     | routed; skew 0.539 ns, kept  |
+------+---------------------------------------------+------------------------------+
| 3.2  | 3.0 settings, repair sees the new shift     | 11 edges over                |
|      | mode                                        |                              |
+------+---------------------------------------------+------------------------------+
| 3.2  | delay cells after the scan_en pad           | 3 edges over, in strap       |
|      |                                             | columns                      |
+------+---------------------------------------------+------------------------------+
| 3.2  | strap columns at 25 %                       | 1 edge over, beside a column |
+------+---------------------------------------------+------------------------------+
| 3.2  | and Metal2 cut to 50 %                      | 11 edges over, along a       |
|      |                                             | column                       |
+------+---------------------------------------------+------------------------------+
| 3.2  | 25 %, columns 2 um wider                    | 20 edges over                |
+------+---------------------------------------------+------------------------------+
| 3.2  | 25 %, placement density 0.58                | 9 edges over                 |
+------+---------------------------------------------+------------------------------+
| 3.2  | strap columns at 20 %                       | routed, kept                 |
+------+---------------------------------------------+------------------------------+
| 3.2  | trial, 20 % with columns 2 um wider         | 7 edges over                 |
+------+---------------------------------------------+------------------------------+

Every edge over its adjusted capacity lay in or beside a strap column,
under the VDD and VSS TopMetal1 straps whose via stacks to the rails leave
2 to 4 upright tracks of Metal2 and Metal4, one track over. The result
moves by several edges for a small change of the netlist or the settings,
as the 2.0 and 3.0 records found, so the density under the straps is the
setting that was kept, lowered until the first route was clear.

The scan_en delay cells after the pad, four sg13g2_dlygate4sd3_1 on each
part, left the tree's fast-corner hold at (``reports/cts_scan_en_hold.txt``)::

  part  before    after   cells
  1.4   -0.576    0.229   4
  2.2   -0.832    0.113   4
  3.2   -0.759    0.215   4

The first 1.4 layout drove the test_mode net to the clock muxes' selects
(``u_mux_spi``, ``scan_out_mux_0`` and two gates) from one sg13g2_inv_1
across the die. Case analysis holds test_mode constant in every mode, so
the flow's timing gave the net no slew, and repair never saw it; the
sign-off judged 2.947 ns against 2.507 ns at the slow corner. With the case
lifted for one repair of limits after the tree (``flow/constant_limits.tcl``),
the 1.4 die has no slew or load fault with or without the case.

The first time a signal net crossed a strap, on 3.2 (``_07313_``), the
strap stage's route of crossed nets read the 2048-line SRAM views and
stopped on the part's macro; it now reads the part's own views, and the
net was routed again with every other net held, with no router marker.

4 Not run or not judged
=======================

The 2.2 and 3.2 dies were not laid out with the test_mode limit repair of
1.4; their sign-off electrical check passed without it. The trials of the
table ran to global route or to the clock tree check only.
