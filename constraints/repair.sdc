# ============================================================================
# repair.sdc    additions to the functional constraints for the flow's repair
# ============================================================================
#
# The clock tree and routing stages read this file after func.sdc. Sign-off
# never reads it: its modes are func.sdc, shift.sdc and bist.sdc as they
# stand.

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# In scan shift (shift.sdc) the tester drives the borrowed sample pads, which
# carry the scan inputs, with a minimum delay of 0 ns against clk, and the
# first flop of each chain takes them on SCD about 2.4 ns (slow corner)
# after the clk pad. The functional constraints time these pads against the
# returned clocks alone, whose paths into clk are not held, so the shift
# hold of the scan inputs would never be repaired. The same minimum delay
# against clk gives the flow's hold repair these paths, while the functional
# bound on the same pins (the returned-clock crossing into clk of func.sdc)
# still limits the delay that the repair may add. No maximum delay is given,
# so no setup path is added.
set_input_delay -clock clk -min 0.0 -add_delay [get_ports {sample_g*}]
