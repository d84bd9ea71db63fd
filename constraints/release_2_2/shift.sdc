# ============================================================================
# shift.sdc    scan shift constraints with scan_en timed
# ============================================================================

set shift_period 40.0
set strobe       18.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period $shift_period [get_ports clk]

# forwarded clocks
create_generated_clock -name fclk_w -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports fclk_w]
create_generated_clock -name fclk_e -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports fclk_e]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The tester holds test_mode high through shift and capture. The test clock
# muxes then put the returned-clock and SPI domains on clk.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Tester strobes
# ----------------------------------------------------------------------------

# scan_en is a tester input like the others. It falls after the last shift
# edge and must reach every SE and SCE pin within the same slow cycle, ahead
# of the launch edge of capture.
set tester_inputs  [get_ports {sample_g* spi_cs_n spi_mosi start halt rst_n scan_en}]
set tester_outputs [get_ports {drive_g* spi_miso fail}]

set_input_delay  -clock clk -max $strobe $tester_inputs
set_input_delay  -clock clk -min 0.0     $tester_inputs
set_output_delay -clock clk -max $strobe $tester_outputs
set_output_delay -clock clk -min 0.0     $tester_outputs
