.. ===========================================================================
.. power_register_gate.rst    idle power and the SPI register clock gate
.. ===========================================================================

=======================================
Idle power and the register clock gate
=======================================

1 Cause
=======

The power ratio check (``make power_ratio``) on the die of commit
``0e98fc4`` found idle standard-cell power at 15.1 % of full load, over the
limit of 15 %, where the die of ``ad2a17d`` had 14.9 %. The report's clock
branches showed where the idle power goes::

  clock branch (clock tree + registers)        full              one_group         idle
  u_core.u_clk_rst.u_gate_shared.u_cell           0.858+0.366       0.859+0.364       0.859+0.359
  ungated                                         0.434+0.045       0.434+0.042       0.434+0.041
  power_idle_mw        2.458
  idle_ratio_pct       15.1

The always-open core branch reached 109 clock gates that synthesis had
inferred for the SPI register map, and each gate's clock pin switched in
every cycle, although the registers behind it change only at an SPI
request.

2 Fix
=====

In ``rtl/spi_regs.sv`` the request fields, the control and BIST word
registers and the group configuration now take an instantiated gate of
their own, open in SETTLE and EXECUTE, on a request edge and in reset. The
inferred gates stand behind it and stop between requests. The command
pulses, ``bist_request`` and the sequencer stay on the core clock, because
they change outside those states. The bench, coverage and design checks
passed on the changed RTL, and the whole sign-off of commit ``7d0dac9``
ran on it.

The power ratio figures of the following table are standard-cell power at
the typical corner over windows of 4,571 ns, macros and pads left out.

+-----------------------------+-------------+-------------+
| Figure                      | 0e98fc4     | 7d0dac9     |
+=============================+=============+=============+
| full load (mW)              | 16.272      | 15.889      |
+-----------------------------+-------------+-------------+
| one group (mW)              | 5.956       | 5.595       |
+-----------------------------+-------------+-------------+
| idle (mW)                   | 2.458       | 2.141       |
+-----------------------------+-------------+-------------+
| core branch at idle, tree   | 0.859       | 0.521       |
| and registers (mW)          | + 0.359     | + 0.359     |
+-----------------------------+-------------+-------------+
| idle share (limit 15 %)     | 15.1 %      | 13.5 %      |
+-----------------------------+-------------+-------------+
| one-group share (limit 40 %)| 36.6 %      | 35.2 %      |
+-----------------------------+-------------+-------------+

The gated-flop share stays at 92.4 % of 4,861 flops (``make
gating_share``), since the registers moved were gated already. The extra
gate level sets the latest clock sink behind it: insertion from the clk pad
rose from 2.248 to 2.649 ns and skew from 0.384 to 0.506 ns, inside the
3.5 and 0.6 ns limits (``make clock_tree``, same two builds).
