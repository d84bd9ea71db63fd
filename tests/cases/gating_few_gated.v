// ============================================================================
// gating_few_gated.v    three of eight flops behind a working gate
// ============================================================================

module few_gated (clk, rst_n, enable, d, q, latched);
  input clk;
  input rst_n;
  input enable;
  input [7:0] d;
  output [7:0] q;
  output latched;
  wire gated_clk;
  wire open_clk;
  wire buffered_clk;
  wire inverted_clk;
  wire tie_high;

  // clock network
  sg13g2_tiehi u_tie (
    .L_HI(tie_high)
  );
  sg13g2_slgcp_1 u_gate_working (
    .GCLK(gated_clk),
    .GATE(enable),
    .CLK(clk),
    .SCE(1'b0)
  );
  sg13g2_slgcp_1 u_gate_open (
    .GCLK(open_clk),
    .GATE(tie_high),
    .CLK(clk),
    .SCE(1'b0)
  );
  sg13g2_buf_2 u_clock_buffer (
    .A(gated_clk),
    .X(buffered_clk)
  );
  sg13g2_inv_1 u_clock_inverter (
    .A(clk),
    .Y(inverted_clk)
  );

  // gated flops
  sg13g2_dfrbpq_1 u_flop_0 (
    .Q(q[0]),
    .CLK(gated_clk),
    .D(d[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 u_flop_1 (
    .Q(q[1]),
    .CLK(gated_clk),
    .D(d[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 u_flop_2 (
    .Q(q[2]),
    .CLK(buffered_clk),
    .D(d[2]),
    .RESET_B(rst_n)
  );

  // flops behind the always-open gate
  sg13g2_dfrbpq_1 u_flop_3 (
    .Q(q[3]),
    .CLK(open_clk),
    .D(d[3]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 u_flop_4 (
    .Q(q[4]),
    .CLK(open_clk),
    .D(d[4]),
    .RESET_B(rst_n)
  );

  // flops on the bare clock
  sg13g2_dfrbpq_1 u_flop_5 (
    .Q(q[5]),
    .CLK(clk),
    .D(d[5]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 u_flop_6 (
    .Q(q[6]),
    .CLK(inverted_clk),
    .D(d[6]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 u_flop_7 (
    .Q(q[7]),
    .CLK(clk),
    .D(d[7]),
    .RESET_B(rst_n)
  );

  // latch, not counted
  sg13g2_dlhq_1 u_latch (
    .Q(latched),
    .D(d[0]),
    .GATE(gated_clk)
  );
endmodule
