.. ===========================================================================
.. synth_clock_gating.rst    clock gates inferred behind timed resets
.. ===========================================================================

=====================================
Clock gates behind a timed reset
=====================================

1 Cause
=======

The first netlist held no inferred clock gate, so only 74.3 % of the flops
sat behind a gate that can stop (``synth_first_netlist.rst``). Synthesis
keeps an enable multiplexer where the register's asynchronous clear is not
timed to its clock. Every register is cleared by a ``reset_sync`` output,
which reached the raw ``rst_n`` through the scan bypass multiplexer, and the
sign-off constraints bound ``rst_n`` as an asynchronous pin. The sign-off
command's crossing check also rejects the bypass, because the raw reset then
reaches about 2,500 registers that are not synchronizer stages.

2 Fix
=====

``reset_sync`` now gives ``stage2_q | test_mode``: scan test holds every
synchronized reset inactive, and the raw pin reaches only the two stages.
The synthesis script alone times ``rst_n`` and ``test_mode`` against clk
(``tools/synth.tcl``); the sign-off constraints keep ``rst_n`` asynchronous.
Trial runs with one of the two changes gave no gate; with both, the figures
of the following table were measured by the flow's gating report and by
``scripts/gating_share.tcl`` on the netlist of the place stage (build
``build/me/flow2``, REALIGN_DEPTH 16).

+------------------------------------+--------------+--------------+
| Figure                             | Before       | After        |
+====================================+==============+==============+
| inferred clock gates               | 0            | 428          |
+------------------------------------+--------------+--------------+
| flops behind a gate that can stop  | 74.3 %       | 91.8 %       |
+------------------------------------+--------------+--------------+
| cells after synthesis              | 22,272       | 17,469       |
+------------------------------------+--------------+--------------+
| placed standard cells              | 27,736       | 23,042       |
+------------------------------------+--------------+--------------+
| setup WNS, func, slow, placed      | +0.901 ns    | +0.383 ns    |
+------------------------------------+--------------+--------------+

The netlist was proved equal to the RTL with the equivalence checker
(``equiv_global_netlist.rst``). Resets are not controllable in scan test,
which is listed as a known weakness of the test plan.
