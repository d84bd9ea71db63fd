// ============================================================================
// realign.sv    compare information delay line with tap
// ============================================================================

module realign #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        wait_end,
  input  logic [4:0]  tap,

  // output register stage
  input  logic        in_valid,
  input  logic        in_wait,
  input  logic        in_eligible,
  input  logic [3:0]  in_expect,
  input  logic [3:0]  in_compare,

  // selected stage
  output logic        tap_valid,
  output logic        tap_wait,
  output logic        tap_eligible,
  output logic [3:0]  tap_expect,
  output logic [3:0]  tap_compare
);

  // --------------------------------------------------------------------------
  // Delay line, stage s holds the vector s cycles after the output register
  // --------------------------------------------------------------------------

  logic [DEPTH:1]  valid;
  logic [DEPTH:1]  wait_flag;
  logic [DEPTH:1]  eligible;
  logic [3:0]      expect_code  [1:DEPTH];
  logic [3:0]      compare_code [1:DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid     <= '0;
      wait_flag <= '0;
      eligible  <= '0;
    end else if (clear) begin
      valid     <= '0;
      wait_flag <= '0;
      eligible  <= '0;
    end else begin
      valid     <= {valid[DEPTH-1:1], in_valid};
      wait_flag <= {wait_flag[DEPTH-1:1], in_wait};
      eligible  <= wait_end ? '0 : {eligible[DEPTH-1:1], in_eligible};
    end
  end

  always_ff @(posedge clk) begin
    expect_code[1]  <= in_expect;
    compare_code[1] <= in_compare;
    for (int s = 2; s <= DEPTH; s++) begin
      expect_code[s]  <= expect_code[s-1];
      compare_code[s] <= compare_code[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Tap, 0 reads as 1 and values past the depth read the last stage
  // --------------------------------------------------------------------------

  logic [4:0]  stage;

  always_comb begin
    if (tap == 5'd0) begin
      stage = 5'd1;
    end else if (32'(tap) > DEPTH) begin
      stage = 5'(DEPTH);
    end else begin
      stage = tap;
    end
  end

  always_comb begin
    tap_valid    = 1'b0;
    tap_wait     = 1'b0;
    tap_eligible = 1'b0;
    tap_expect   = 4'd0;
    tap_compare  = 4'd0;
    for (int s = 1; s <= DEPTH; s++) begin
      if (stage == 5'(s)) begin
        tap_valid    = valid[s];
        tap_wait     = wait_flag[s];
        tap_eligible = eligible[s];
        tap_expect   = expect_code[s];
        tap_compare  = compare_code[s];
      end
    end
  end

endmodule
