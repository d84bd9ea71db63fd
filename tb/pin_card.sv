// ============================================================================
// pin_card.sv    pin electronics of one side, with round trip
// ============================================================================

`timescale 1ns/1ps

module pin_card (
  input  logic       clk,
  input  logic [7:0] drive_first,
  input  logic [7:0] drive_second,
  output logic       rclk,
  output logic [3:0] sample_first,
  output logic [3:0] sample_second
);

  import pin_device_pkg::*;

  localparam int LEVEL_LOG = 1 << 18;

  // ==========================================================================
  // Settings, written by the testbench
  // ==========================================================================

  int        first_group        = 0;
  int        round_trip         = 2;
  real       period_ns          = 11.428;
  real       phase_ns           = 3.0;
  real       drift_ns_per_cycle = 0.0;
  real       phase_low_ns       = 0.05;
  real       phase_high_ns      = 22.0;
  real       sample_delay_ns    = 1.5;
  bit        stopped            = 1'b0;
  pin_device device             = new();

  // ==========================================================================
  // Levels at the pins, one entry per clk cycle
  // ==========================================================================

  longint    cycle = 0;
  bit [3:0]  level_log [2][LEVEL_LOG];

  initial begin
    rclk          = 1'b0;
    sample_first  = 4'd0;
    sample_second = 4'd0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    level_log[0][cycle % LEVEL_LOG] = device.cycle_levels(first_group, cycle, drive_first);
    level_log[1][cycle % LEVEL_LOG] = device.cycle_levels(first_group + 1, cycle, drive_second);
  end

  function automatic bit [3:0] level_at(int which, longint t);
    if (t < 0) return 4'd0;
    return level_log[which][t % LEVEL_LOG];
  endfunction

  // ==========================================================================
  // Returned clock
  // ==========================================================================

  // Each returned edge k follows clk edge k by the phase and carries the
  // levels of cycle k - round_trip, as a card does that sends its clock back
  // with its data. A phase above one period keeps the edge order, so the
  // drift can cross the clk edge without a jump. A stopped card holds rclk
  // low and goes on changing the levels.
  always @(posedge clk) begin
    automatic longint edge_index = cycle + 1;
    automatic real    delay      = phase_ns;
    fork
      begin
        #(delay);
        rclk = !stopped;
        #(sample_delay_ns);
        sample_first  = level_at(0, edge_index - round_trip);
        sample_second = level_at(1, edge_index - round_trip);
        #(period_ns / 2.0 - sample_delay_ns);
        rclk = 1'b0;
      end
    join_none
    phase_ns = phase_ns + drift_ns_per_cycle;
    if (phase_ns < phase_low_ns) phase_ns = phase_low_ns;
    if (phase_ns > phase_high_ns) phase_ns = phase_high_ns;
  end

endmodule
