# ============================================================================
# func.sdc    functional mode constraints of the 100 MHz grade
# ============================================================================

# clk and the returned clocks run at 100 MHz. Every other constraint is
# that of the 87.5 MHz die (constraints/release_1_4/func.sdc), and the
# scan-in paths below are the one exception added.
set core_period 10.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name rclk_w  -period $core_period [get_ports rclk_w]
create_clock -name rclk_e  -period $core_period [get_ports rclk_e]
create_clock -name spi_sck -period 40.0         [get_ports spi_sck]

# forwarded clocks
create_generated_clock -name fclk_w -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports fclk_w]
create_generated_clock -name fclk_e -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports fclk_e]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The card ties test_mode and scan_en low in functional use, which holds the
# scan muxes in capture and the test clock muxes on the returned and SPI clocks.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Channel outputs
# ----------------------------------------------------------------------------

set west_drive [get_ports {drive_g0[*] drive_g1[*]}]
set east_drive [get_ports {drive_g2[*] drive_g3[*]}]

set_output_delay -clock fclk_w -max 4.6 $west_drive
set_output_delay -clock fclk_w -min 0.0 $west_drive
set_output_delay -clock fclk_e -max 4.6 $east_drive
set_output_delay -clock fclk_e -min 0.0 $east_drive

# ----------------------------------------------------------------------------
# Sampled levels
# ----------------------------------------------------------------------------

set west_sample [get_ports {sample_g0[*] sample_g1[*]}]
set east_sample [get_ports {sample_g2[*] sample_g3[*]}]

set_input_delay -clock rclk_w -max 5.1 $west_sample
set_input_delay -clock rclk_w -min 0.0 $west_sample
set_input_delay -clock rclk_e -max 5.1 $east_sample
set_input_delay -clock rclk_e -min 0.0 $east_sample

# Each of the eight scan chains opens at a sample pad with the flop that
# captures that pad: the pad's core pin reaches the flop's D pin and,
# through the delay cells that hold shift's scan-in path, its SCD pin, both
# inside the returned clock. With scan_en held at 0, as above, no scan flop
# takes SCD, so the paths from the sample pins to SCD pins capture nothing
# in this mode and are false. The SCE pins of those flops are driven from
# the scan_en pin through buffers, delay cells and pairs of inverters
# alone, so no other net can make them take SCD (scripts/scan_in_proof.tcl
# shows both on the layout). The D pins keep their timing, and the sample
# pins stay inputs timed against their returned clocks. Before the scan
# flops are swapped in there are no SCD pins.
set scan_in_pins [get_pins -quiet {u_core.u_sample_?.capture_q*/SCD}]
if {[llength $scan_in_pins] > 0} {
  set_false_path -through [get_pins {u_pad_sample_g*.u_cell/p2c}] -to $scan_in_pins
}

# ----------------------------------------------------------------------------
# SPI port
# ----------------------------------------------------------------------------

# MOSI is taken and MISO changed on the rising edge, so that each direction
# has the full period. On the falling edge the 18 ns outside would leave 2 ns.
set_input_delay  -clock spi_sck -max 18.0 [get_ports spi_mosi]
set_input_delay  -clock spi_sck -min 0.0  [get_ports spi_mosi]
set_output_delay -clock spi_sck -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0  [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Asynchronous pins
# ----------------------------------------------------------------------------

set async_inputs [get_ports {start halt rst_n spi_cs_n}]

# These pins reach every domain through synchronizers, so their wires are
# bounded to one core period from the pin and hold is not checked. spi_cs_n
# is synchronized into clk as well, so it is timed here and not against
# spi_sck. Its release of the SPI shift logic then ends at most 29.4 ns after
# an spi_sck edge, inside the 40 ns period. The zero input delay only gives
# the first synchronizer stages a clocked start for the constraint check.
set_input_delay -clock clk -max 0.0 $async_inputs
set_input_delay -clock clk -min 0.0 $async_inputs
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# The card reads fail as a level at any time, so its path to the pin is
# bounded to one core period and its hold is not checked.
set_max_delay $core_period -ignore_clock_latency -to [get_ports fail]
set_false_path -hold -to [get_ports fail]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Sample FIFOs carry Gray write pointers and held entries into clk, and the
# side enable goes back through a synchronizer. One core period keeps each
# pointer within one sampling edge of the entries that it qualifies.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rclk_w] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rclk_w]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rclk_e] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rclk_e]
set_false_path -hold -from [get_clocks rclk_w] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk_w]
set_false_path -hold -from [get_clocks rclk_e] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk_e]

# SPI requests and answers cross as toggles through synchronizers, with their
# data held until the toggle is seen. One core period keeps the data ahead of
# the toggle that qualifies it. The same bound covers frame_ready_q into the
# shift logic reset, which it changes only while spi_cs_n is high.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
