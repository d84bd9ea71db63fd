// ============================================================================
// reset_tb.sv    four-state check of the output pins after reset
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD_NS = 11.428;
  localparam int  RESET_CYCLES  = 8;
  localparam int  CHECK_FROM    = 1;
  localparam int  CHECK_CYCLES  = 64;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic       clk;
  logic       rst_n;
  logic       rclk_w;
  logic       rclk_e;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       start;
  logic       halt;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] sample_g0;
  logic [3:0] sample_g1;
  logic [3:0] sample_g2;
  logic [3:0] sample_g3;
  wire  [7:0] drive_g0;
  wire  [7:0] drive_g1;
  wire  [7:0] drive_g2;
  wire  [7:0] drive_g3;
  wire        fclk_w;
  wire        fclk_e;
  wire        spi_miso;
  wire        fail;

  ixworth_seq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .drive_g0  (drive_g0),
    .drive_g1  (drive_g1),
    .drive_g2  (drive_g2),
    .drive_g3  (drive_g3),
    .fclk_w    (fclk_w),
    .fclk_e    (fclk_e),
    .sample_g0 (sample_g0),
    .sample_g1 (sample_g1),
    .sample_g2 (sample_g2),
    .sample_g3 (sample_g3),
    .rclk_w    (rclk_w),
    .rclk_e    (rclk_e),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .start     (start),
    .halt      (halt),
    .fail      (fail),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real rclk_w_phase_ns;
  real rclk_e_phase_ns;
  real release_offset_ns;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  // The returned clocks run at the core rate with a phase drawn from the
  // seed, because the card's round trip is unknown.
  initial begin
    rclk_w          = 1'b0;
    rclk_w_phase_ns = CLK_PERIOD_NS * ($urandom_range(999) / 1000.0);
    #(rclk_w_phase_ns);
    forever #(CLK_PERIOD_NS / 2.0) rclk_w = ~rclk_w;
  end

  initial begin
    rclk_e          = 1'b0;
    rclk_e_phase_ns = CLK_PERIOD_NS * ($urandom_range(999) / 1000.0);
    #(rclk_e_phase_ns);
    forever #(CLK_PERIOD_NS / 2.0) rclk_e = ~rclk_e;
  end

  // ==========================================================================
  // Quiet inputs
  // ==========================================================================

  // SPI idles in mode 0 with the chip deselected, triggers and test pins
  // stay low, and the returned levels are known but arbitrary.
  initial begin
    spi_sck   = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    start     = 1'b0;
    halt      = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    sample_g0 = 4'($urandom);
    sample_g1 = 4'($urandom);
    sample_g2 = 4'($urandom);
    sample_g3 = 4'($urandom);
  end

  // ==========================================================================
  // Reset
  // ==========================================================================

  // rst_n is released between clock edges, as an asynchronous pin would be.
  initial begin
    rst_n             = 1'b0;
    release_offset_ns = CLK_PERIOD_NS * ($urandom_range(900, 100) / 1000.0);
    repeat (RESET_CYCLES) @(posedge clk);
    #(release_offset_ns);
    rst_n = 1'b1;
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  int unsigned errors;
  int unsigned samples;
  int unsigned unknown_count [string];
  string       first_unknown [string];

  task automatic check_pin(input string name, input logic [7:0] value, input int width, input int cycle, input string phase);
    string bit_name;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        bit_name = (width > 1) ? $sformatf("%s[%0d]", name, i) : name;
        errors++;
        if (!unknown_count.exists(bit_name)) begin
          unknown_count[bit_name] = 0;
          first_unknown[bit_name] = $sformatf("%b at cycle %0d, %s phase", value[i], cycle, phase);
        end
        unknown_count[bit_name]++;
      end
    end
  endtask

  task automatic check_outputs(input int cycle, input string phase);
    samples++;
    check_pin("drive_g0", drive_g0, 8, cycle, phase);
    check_pin("drive_g1", drive_g1, 8, cycle, phase);
    check_pin("drive_g2", drive_g2, 8, cycle, phase);
    check_pin("drive_g3", drive_g3, 8, cycle, phase);
    check_pin("fclk_w", 8'(fclk_w), 1, cycle, phase);
    check_pin("fclk_e", 8'(fclk_e), 1, cycle, phase);
    check_pin("spi_miso", 8'(spi_miso), 1, cycle, phase);
    check_pin("fail", 8'(fail), 1, cycle, phase);
  endtask

  // Each cycle is sampled a quarter period after each clock edge, away from
  // the edges, so that the forwarded clocks are seen high and low.
  initial begin
    errors  = 0;
    samples = 0;
    wait (rst_n === 1'b1);
    $display("reset_tb: returned clock phases %.3f ns (west), %.3f ns (east), release %.3f ns after an edge",
             rclk_w_phase_ns, rclk_e_phase_ns, release_offset_ns);
    repeat (CHECK_FROM - 1) @(posedge clk);

    for (int cycle = CHECK_FROM; cycle < CHECK_FROM + CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #(CLK_PERIOD_NS / 4.0);
      check_outputs(cycle, "high");
      @(negedge clk);
      #(CLK_PERIOD_NS / 4.0);
      check_outputs(cycle, "low");
    end

    if (errors == 0) begin
      $display("RESET CHECK PASS: 36 output pins known at every sample from cycle %0d to %0d after reset (%0d samples)",
               CHECK_FROM, CHECK_FROM + CHECK_CYCLES - 1, samples);
    end else begin
      foreach (unknown_count[bit_name]) begin
        $display("reset_tb: %s unknown in %0d of %0d samples, first %s",
                 bit_name, unknown_count[bit_name], samples, first_unknown[bit_name]);
      end
      $display("RESET CHECK FAIL: %0d unknown output bits in %0d samples from cycle %0d to %0d after reset",
               errors, samples, CHECK_FROM, CHECK_FROM + CHECK_CYCLES - 1);
      $error("output pins unknown after reset");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #((RESET_CYCLES + CHECK_FROM + CHECK_CYCLES + 16) * CLK_PERIOD_NS);
    $display("RESET CHECK FAIL: the check did not finish");
    $error("watchdog");
    $finish;
  end

endmodule
