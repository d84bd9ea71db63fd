// ============================================================================
// seq_pkg.sv    shared constants of the sequencer
// ============================================================================

package seq_pkg;

  // vector line fields
  localparam int LINE_BITS  = 64;
  localparam int DATA_BITS  = 56;
  localparam int ADDR_BITS  = 11;
  localparam int LOG_ABITS  = 9;
  localparam int CHANNELS   = 4;
  localparam int GROUPS     = 4;

  // opcodes
  localparam logic [3:0] OP_VEC   = 4'd0;
  localparam logic [3:0] OP_RPT   = 4'd1;
  localparam logic [3:0] OP_JMP   = 4'd2;
  localparam logic [3:0] OP_LBEG  = 4'd3;
  localparam logic [3:0] OP_LEND  = 4'd4;
  localparam logic [3:0] OP_CALL  = 4'd5;
  localparam logic [3:0] OP_RET   = 4'd6;
  localparam logic [3:0] OP_MWAIT = 4'd7;
  localparam logic [3:0] OP_HALT  = 4'd8;
  localparam logic [3:0] OP_MARK  = 4'd9;

  // pin codes
  localparam logic [3:0] PIN_0 = 4'd0;
  localparam logic [3:0] PIN_1 = 4'd1;
  localparam logic [3:0] PIN_L = 4'd2;
  localparam logic [3:0] PIN_H = 4'd3;

  // drive codes
  localparam logic [1:0] DRV_LOW   = 2'b00;
  localparam logic [1:0] DRV_HIGH  = 2'b01;
  localparam logic [1:0] DRV_OFF   = 2'b10;
  localparam logic [1:0] DRV_PULSE = 2'b11;

  // channel formats of a timeset entry
  localparam logic [1:0] FMT_NRZ = 2'd0;
  localparam logic [1:0] FMT_RZ  = 2'd1;
  localparam logic [1:0] FMT_INV = 2'd2;
  localparam logic [1:0] FMT_OFF = 2'd3;

  // SPI commands
  localparam logic [7:0] CMD_REG_WRITE = 8'h01;
  localparam logic [7:0] CMD_REG_READ  = 8'h02;
  localparam logic [7:0] CMD_VEC_WRITE = 8'h10;
  localparam logic [7:0] CMD_VEC_RAW   = 8'h14;
  localparam logic [7:0] CMD_VEC_READ  = 8'h18;
  localparam logic [7:0] CMD_LOG_READ  = 8'h1C;

  // SPI status codes
  localparam logic [3:0] ST_NONE      = 4'd0;
  localparam logic [3:0] ST_OK        = 4'd1;
  localparam logic [3:0] ST_BUSY      = 4'd2;
  localparam logic [3:0] ST_NOT_READY = 4'd3;
  localparam logic [3:0] ST_BAD       = 4'd4;

  // global registers
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CONTROL     = 16'h0001;
  localparam logic [15:0] REG_COMMAND     = 16'h0002;
  localparam logic [15:0] REG_STATUS      = 16'h0003;
  localparam logic [15:0] REG_BIST_RESULT = 16'h0004;
  localparam logic [15:0] REG_BIST_WORDS  = 16'h0005;
  localparam logic [31:0] CHIP_ID         = 32'h4958_5351;

  // group registers, at GROUP_BASE + GROUP_STRIDE * g + offset
  localparam logic [15:0] GROUP_BASE   = 16'h0100;
  localparam logic [15:0] GROUP_STRIDE = 16'h0040;
  localparam logic [5:0]  GR_START_ADDR  = 6'h00;
  localparam logic [5:0]  GR_TAP         = 6'h01;
  localparam logic [5:0]  GR_FIFO_OFFSET = 6'h02;
  localparam logic [5:0]  GR_GSTATUS     = 6'h03;
  localparam logic [5:0]  GR_VEC_COUNT   = 6'h04;
  localparam logic [5:0]  GR_FAIL_01     = 6'h05;
  localparam logic [5:0]  GR_FAIL_23     = 6'h06;
  localparam logic [5:0]  GR_SEC_COUNT   = 6'h07;
  localparam logic [5:0]  GR_CAL_DELAY   = 6'h08;
  localparam logic [5:0]  GR_LOG_COUNT   = 6'h09;
  localparam logic [5:0]  GR_TIMESET     = 6'h10;

  // memory access kinds, SPI to group
  localparam logic [1:0] ACC_VEC_WRITE = 2'd0;
  localparam logic [1:0] ACC_VEC_RAW   = 2'd1;
  localparam logic [1:0] ACC_VEC_READ  = 2'd2;
  localparam logic [1:0] ACC_LOG_READ  = 2'd3;

  // SEC-DED check bits of a 56-bit data word
  function automatic logic [7:0] secded_check(input logic [55:0] data);
    logic [7:0] check;
    int position;
    int next_position;
    check = '0;
    next_position = 3;
    for (int j = 0; j < 56; j++) begin
      position = next_position;
      for (int i = 0; i < 7; i++) begin
        if (position[i]) check[i] = check[i] ^ data[j];
      end
      next_position = position + 1;
      if ((next_position & (next_position - 1)) == 0) next_position = next_position + 1;
    end
    check[7] = ^{data, check[6:0]};
    return check;
  endfunction

endpackage
