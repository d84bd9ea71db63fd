// ============================================================================
// reset_sync.sv    reset with asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan test holds every reset inactive, so that shifting the two stages
  // never resets the chains and the raw pin reaches no register but these.
  assign sync_rst_n = stage2_q | test_mode;

endmodule
