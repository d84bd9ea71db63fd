// ============================================================================
// sg13g2_slgcp_1.sv    clock gate model for the shift test
// ============================================================================

// The kit's Liberty gives this cell as a state table, which the model
// generator leaves out, so its function is written here.

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
