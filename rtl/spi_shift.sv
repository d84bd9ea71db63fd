// ============================================================================
// spi_shift.sv    SPI frame shift logic on the SPI clock
// ============================================================================

module spi_shift
  import seq_pkg::*;
(
  input  logic        spi_clk,
  input  logic        shift_rst_n,
  input  logic        rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // request to the core clock, held until the next frame
  output logic        request,
  output logic [7:0]  command,
  output logic [15:0] address,
  output logic [63:0] write_data,

  // answer from the core clock, held
  input  logic        acknowledge,
  input  logic [3:0]  write_status,
  input  logic [3:0]  read_status,
  input  logic [63:0] read_data
);

  localparam int FRAME_BITS = 104;

  logic [6:0]  bit_count_q;
  logic [62:0] shift_q;
  logic [71:0] out_q;
  logic [63:0] shift_next;
  logic        last_write_q;
  logic        write_lost_q;
  logic        read_sent_q;
  logic        acknowledge_sync;
  logic        answered;
  logic        command_write;
  logic [3:0]  write_nibble;
  logic [3:0]  read_nibble;
  logic [63:0] read_word;

  assign shift_next    = {shift_q, spi_mosi};
  assign command_write = (command == CMD_REG_WRITE) | (command[7:3] == 5'b00010);

  // ==========================================================================
  // Frame shift register
  // ==========================================================================

  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count_q <= '0;
      shift_q     <= '0;
    end else begin
      shift_q <= shift_next[62:0];
      if (bit_count_q != 7'(FRAME_BITS)) begin
        bit_count_q <= bit_count_q + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Held request
  // ==========================================================================

  // These survive spi_cs_n and are reset by rst_n only. A read requests at
  // its last address bit, a write at its last data bit. A request is sent
  // only when the one before has been acknowledged, because two toggles that
  // the core logic misses in reset would look like none.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      command      <= '0;
      address      <= '0;
      write_data   <= '0;
      request      <= 1'b0;
      last_write_q <= 1'b0;
      write_lost_q <= 1'b0;
    end else begin
      if (bit_count_q == 7'd7) begin
        command <= shift_next[7:0];
      end
      if (bit_count_q == 7'd23) begin
        address <= shift_next[15:0];
      end
      if ((bit_count_q == 7'd23) && !command_write && answered) begin
        request <= ~request;
      end
      if ((bit_count_q == 7'd103) && command_write && answered) begin
        write_data <= shift_next;
        request    <= ~request;
      end
      if (bit_count_q == 7'd103) begin
        last_write_q <= command_write;
        write_lost_q <= command_write && !answered;
      end
    end
  end

  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      read_sent_q <= 1'b0;
    end else if ((bit_count_q == 7'd23) && !command_write && answered) begin
      read_sent_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Answer
  // ==========================================================================

  sync_bit u_sync_acknowledge (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // The answer is taken at bit 31 only if every request has been sent and
  // acknowledged. Otherwise the core logic was in reset.
  assign answered     = acknowledge_sync == request;
  assign write_nibble = !last_write_q ? ST_NONE : (answered && !write_lost_q) ? write_status : ST_NOT_READY;
  assign read_nibble  = command_write ? ST_NONE : (answered && read_sent_q) ? read_status : ST_NOT_READY;
  assign read_word    = (!command_write && answered && read_sent_q) ? read_data : '0;

  // MISO changes after the rising edge, so the card has a full period.
  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      out_q <= '0;
    end else if (bit_count_q == 7'd31) begin
      out_q <= {write_nibble, read_nibble, read_word};
    end else begin
      out_q <= {out_q[70:0], 1'b0};
    end
  end

  assign spi_miso = out_q[71];

endmodule
