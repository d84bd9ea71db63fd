// ============================================================================
// pad_in.sv    input pad of the I/O ring
// ============================================================================

module pad_in (
  input  wire pad,
  output wire p2c
);

  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (p2c)
  );

endmodule
