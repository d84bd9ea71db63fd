// ============================================================================
// scan_shift_tb.sv    pattern flush through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real CLK_PERIOD_NS = 40.0;
  localparam int  CHAINS        = 8;
  localparam int  MAX_CYCLES    = 8192;
  localparam int  MARGIN        = 64;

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
  wire  [3:0] sample_g0;
  wire  [3:0] sample_g1;
  wire  [3:0] sample_g2;
  wire  [3:0] sample_g3;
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
  // Chain pins
  // ==========================================================================

  // Chain i enters on sample_g(i/2)[i%2] and leaves on drive_g(i/2)[i%2].
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  assign sample_g0 = {2'b00, scan_in[1:0]};
  assign sample_g1 = {2'b00, scan_in[3:2]};
  assign sample_g2 = {2'b00, scan_in[5:4]};
  assign sample_g3 = {2'b00, scan_in[7:6]};
  assign scan_out = {drive_g3[1:0], drive_g2[1:0], drive_g1[1:0], drive_g0[1:0]};

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int    length [CHAINS];
  int    value;
  int    longest;
  int    pattern_length;
  int    cycles;
  string option;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      option = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(option, value)) begin
        $display("scan_shift_tb: no length for chain %0d (+length%0d=N)", chain, chain);
        $display("SCAN SHIFT FAIL: chain lengths missing");
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // A pattern longer than the longest chain fills every chain, and the
    // delay at which it comes back out is then unique.
    pattern_length = longest + MARGIN;
    cycles         = longest + pattern_length;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets its own 16-bit maximal-length sequence, so that a link
  // crossed between two chains changes both outputs.
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];

  function automatic logic [15:0] lfsr_next(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Inputs change and outputs are strobed at the start of each cycle, a
  // quarter period before the rising edge. A bit driven in cycle t leaves a
  // chain of n flops in cycle t + n, because lockup latches only hold a
  // bit through the high phase of the launching clock.
  initial begin
    clk       = 1'b0;
    rst_n     = 1'b1;
    rclk_w    = 1'b0;
    rclk_e    = 1'b0;
    spi_sck   = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    start     = 1'b0;
    halt      = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));
    end
    #(CLK_PERIOD_NS);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain]     = lfsr[chain][0];
        lfsr[chain]        = lfsr_next(lfsr[chain]);
      end
      #(CLK_PERIOD_NS / 4.0) clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0) clk = 1'b0;
      #(CLK_PERIOD_NS / 4.0);
    end

    check();
    $finish;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  // A chain passes when its last pattern_length strobes equal the bits sent
  // exactly its length earlier, with none unknown. The measured length is
  // the shortest delay at which they all match.
  function automatic bit aligned(input int chain, input int delay);
    for (int cycle = delay; cycle < delay + pattern_length; cycle++) begin
      if (seen[chain][cycle] !== sent[chain][cycle - delay]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check();
    int    failed;
    int    flops;
    int    unknown;
    int    wrong;
    int    measured;
    string measured_text;
    string verdict;

    failed = 0;
    flops  = 0;
    $display("%-6s %-16s %-16s %8s %9s %8s %10s  %s",
             "chain", "scan in", "scan out", "length", "measured", "unknown", "mismatches", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      wrong   = 0;
      for (int cycle = length[chain]; cycle < length[chain] + pattern_length; cycle++) begin
        if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1) begin
          unknown++;
        end else if (seen[chain][cycle] !== sent[chain][cycle - length[chain]]) begin
          wrong++;
        end
      end
      measured = -1;
      for (int delay = 1; delay <= cycles - pattern_length; delay++) begin
        if (aligned(chain, delay)) begin
          measured = delay;
          break;
        end
      end
      measured_text = "none";
      if (measured >= 0) begin
        measured_text = $sformatf("%0d", measured);
      end
      verdict = (unknown == 0 && wrong == 0 && measured == length[chain]) ? "PASS" : "FAIL";
      if (verdict == "FAIL") begin
        failed++;
      end
      flops += length[chain];
      $display("%-6d %-16s %-16s %8d %9s %8d %10d  %s", chain,
               $sformatf("sample_g%0d[%0d]", chain / 2, chain % 2),
               $sformatf("drive_g%0d[%0d]", chain / 2, chain % 2),
               length[chain], measured_text,
               unknown, wrong, verdict);
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d pattern bits each",
               CHAINS, flops, pattern_length);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
