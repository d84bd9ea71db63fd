# ============================================================================
# capture.sdc    scan capture cycle constraints
# ============================================================================

set core_period  11.428
set shift_period 40.0
set strobe       18.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The launch and capture pulses of a launch-on-capture pattern come at the
# core period.
create_clock -name clk -period $core_period [get_ports clk]

# forwarded clocks
create_generated_clock -name fclk_w -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports fclk_w]
create_generated_clock -name fclk_e -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports fclk_e]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The tester holds test_mode high and scan_en low through both capture
# pulses. The test clock muxes then put the returned-clock and SPI domains
# on clk, so the functional crossings are timed here as paths inside clk,
# and the scan muxes take the functional data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Tester strobes
# ----------------------------------------------------------------------------

set tester_inputs  [get_ports {sample_g* spi_cs_n spi_mosi start halt rst_n}]
set tester_outputs [get_ports {drive_g* spi_miso fail}]

# The tester applies the inputs of a pattern a slow cycle ahead of the
# launch pulse and holds them until the shift cycle after the capture
# pulse, so they are taken as changing at a clk edge at the latest and at
# the earliest.
set_input_delay  -clock clk -max 0.0 $tester_inputs
set_input_delay  -clock clk -min 0.0 $tester_inputs

# No output is strobed between the two pulses. The tester strobes them in
# the shift timeset after the capture pulse, 18 ns ahead of the next 40 ns
# edge, which is 22 ns after the edge that launched them, and the negative
# delay sets that required time against the next clk edge. No clk edge comes
# before that strobe, so the minimum stays at 0 ns, above the maximum.
set_output_delay -clock clk -max [expr {$core_period - ($shift_period - $strobe)}] $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
