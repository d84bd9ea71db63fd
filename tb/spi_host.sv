// ============================================================================
// spi_host.sv    SPI master for the 104-bit frame
// ============================================================================

`timescale 1ns/1ps

module spi_host (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  real half_period_ns = 20.0;
  real gap_ns         = 120.0;
  int  bit_count      = 0;
  bit  in_frame       = 1'b0;
  int  unknown_bits   = 0;

  initial begin
    spi_sck  = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // clock pulses with spi_cs_n high, which the slave ignores
  task automatic idle_clocks(input int count);
    for (int i = 0; i < count; i++) begin
      #(half_period_ns);
      spi_sck = 1'b1;
      #(half_period_ns);
      spi_sck = 1'b0;
    end
  endtask

  // In mode 0 MOSI changes after the falling edge and both sides sample on
  // the rising edge. The stream holds the frame from bit 207 down. Fewer than
  // 104 bits cut the frame short, and more keep spi_cs_n low past its end.
  task automatic frame(input bit [207:0] stream, input int bits, output bit [7:0] status,
                       output bit [63:0] read_data);
    bit [207:0] in_bits;
    in_bits   = '0;
    bit_count = 0;
    in_frame  = 1'b1;
    spi_cs_n  = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = stream[207 - i];
      #(half_period_ns);
      spi_sck = 1'b1;
      if ($isunknown(spi_miso)) unknown_bits++;
      in_bits[207 - i] = (spi_miso === 1'b1);
      bit_count = i + 1;
      #(half_period_ns);
      spi_sck = 1'b0;
    end
    #(half_period_ns);
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    in_frame  = 1'b0;
    #(gap_ns);
    status    = in_bits[175:168];
    read_data = in_bits[167:104];
  endtask

endmodule
