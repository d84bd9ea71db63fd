// ============================================================================
// pad_out.sv    output pad of the I/O ring
// ============================================================================

module pad_out (
  output wire pad,
  input  wire c2p
);

  // 16 mA drive: about 3.4 ns into the 5 pF board load at the slow corner
  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (c2p)
  );

endmodule
