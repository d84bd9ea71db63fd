// ============================================================================
// gating_malformed.v    gate netlist with a behavioural line in it
// ============================================================================

module malformed (clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated_clk;

  sg13g2_slgcp_1 u_gate (
    .GCLK(gated_clk),
    .GATE(enable),
    .CLK(clk),
    .SCE(1'b0)
  );
  sg13g2_dfrbpq_1 u_flop_0 (
    .Q(q[0]),
    .CLK(gated_clk),
    .D(d[0]),
    .RESET_B(1'b1)
  );
  always @(posedge clk) q[1] <= d[1];
endmodule
