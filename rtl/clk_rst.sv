// ============================================================================
// clk_rst.sv    root clock gates, test clock muxes, reset synchronizers
// ============================================================================

module clk_rst (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rclk_w,
  input  logic       rclk_e,
  input  logic       spi_sck,

  // gate requests, all registered in their units
  input  logic [3:0] run_request,
  input  logic [3:0] access_request,
  input  logic       bist_start_request,
  input  logic       bist_active,

  // clocks
  output logic [3:0] clk_group,
  output logic       clk_core,
  output logic       clk_bist,
  output logic       fclk_w,
  output logic       fclk_e,
  output logic       returned_clk_w,
  output logic       returned_clk_e,
  output logic       spi_clk,

  // resets
  output logic       rst_core_n,
  output logic       rst_returned_w_n,
  output logic       rst_returned_e_n
);

  logic [3:0] group_enable_q;
  logic       bist_enable_q;
  logic [3:0] group_gate_enable;
  logic       bist_gate_enable;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  reset_sync u_reset_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (rst_core_n)
  );

  // ==========================================================================
  // Gate enable registers
  // ==========================================================================

  // These sit beside the gates on balanced leaves of the ungated clock. The
  // gates see the clock about 3 ns early, so only one OR level is allowed in
  // front of each register.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      group_enable_q <= '0;
      bist_enable_q  <= 1'b0;
    end else begin
      group_enable_q <= run_request | access_request | {4{bist_active}};
      bist_enable_q  <= bist_start_request | bist_active;
    end
  end

  // The gates are open while the core is in reset, so that every gated
  // register also takes its reset at a clock edge in a two-state simulation.
  assign group_gate_enable = group_enable_q | {4{~rst_core_n}};
  assign bist_gate_enable  = bist_enable_q | ~rst_core_n;

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  clock_gate u_gate_group0 (
    .clk       (clk),
    .enable    (group_gate_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (clk_group[0])
  );

  clock_gate u_gate_group1 (
    .clk       (clk),
    .enable    (group_gate_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (clk_group[1])
  );

  clock_gate u_gate_group2 (
    .clk       (clk),
    .enable    (group_gate_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_group[2])
  );

  clock_gate u_gate_group3 (
    .clk       (clk),
    .enable    (group_gate_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (clk_group[3])
  );

  // The common core logic needs every cycle (trigger synchronizers, sample
  // reads, SPI requests), so its gate is always open. It gives that branch
  // the same insertion delay as the group branches.
  clock_gate u_gate_shared (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .gated_clk (clk_core)
  );

  clock_gate u_gate_bist (
    .clk       (clk),
    .enable    (bist_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_bist)
  );

  // ==========================================================================
  // Forwarded clocks
  // ==========================================================================

  // Always-enabled gates give each forwarded clock its own tree element, so
  // that clock tree synthesis can place it about 0.5 ns ahead of the output
  // registers.
  clock_gate u_fclk_w (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .gated_clk (fclk_w)
  );

  clock_gate u_fclk_e (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .gated_clk (fclk_e)
  );

  // ==========================================================================
  // Test clock muxes
  // ==========================================================================

  clock_mux u_mux_rclk_w (
    .clk_0   (rclk_w),
    .clk_1   (clk),
    .select  (test_mode),
    .clk_out (returned_clk_w)
  );

  clock_mux u_mux_rclk_e (
    .clk_0   (rclk_e),
    .clk_1   (clk),
    .select  (test_mode),
    .clk_out (returned_clk_e)
  );

  clock_mux u_mux_spi (
    .clk_0   (spi_sck),
    .clk_1   (clk),
    .select  (test_mode),
    .clk_out (spi_clk)
  );

  // ==========================================================================
  // Returned clock resets
  // ==========================================================================

  reset_sync u_reset_rclk_w (
    .clk        (returned_clk_w),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (rst_returned_w_n)
  );

  reset_sync u_reset_rclk_e (
    .clk        (returned_clk_e),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (rst_returned_e_n)
  );

endmodule
