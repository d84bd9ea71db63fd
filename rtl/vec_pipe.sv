// ============================================================================
// vec_pipe.sv    drive codes, expect codes and output register
// ============================================================================

module vec_pipe
  import seq_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // decoded line
  input  logic [19:0]   line_fields,
  input  logic          emit,
  input  logic          emit_wait,
  input  logic          emit_mark,
  input  logic          wait_end,

  input  logic [127:0]  timeset_table,

  // output register and its compare information
  output logic [7:0]    drive,
  output logic          out_valid,
  output logic          out_wait,
  output logic          out_eligible,
  output logic          out_mark,
  output logic [3:0]    out_expect,
  output logic [3:0]    out_compare
);

  localparam logic [7:0] IDLE_DRIVE = {CHANNELS{DRV_OFF}};

  // --------------------------------------------------------------------------
  // Timeset lookup
  // --------------------------------------------------------------------------

  logic [3:0]  timeset;
  logic [7:0]  formats;

  assign timeset = line_fields[19:16];
  assign formats = timeset_table[8*timeset +: 8];

  // --------------------------------------------------------------------------
  // Pin code to drive, expect and compare codes
  // --------------------------------------------------------------------------

  logic [7:0]  drive_next;
  logic [3:0]  expect_next;
  logic [3:0]  compare_next;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [3:0] pin_code;
      logic [1:0] format;
      pin_code = line_fields[4*c +: 4];
      format   = formats[2*c +: 2];

      case (pin_code)
        PIN_0: begin
          case (format)
            FMT_NRZ: drive_next[2*c +: 2] = DRV_LOW;
            FMT_RZ:  drive_next[2*c +: 2] = DRV_LOW;
            FMT_INV: drive_next[2*c +: 2] = DRV_HIGH;
            default: drive_next[2*c +: 2] = DRV_OFF;
          endcase
        end
        PIN_1: begin
          case (format)
            FMT_NRZ: drive_next[2*c +: 2] = DRV_HIGH;
            FMT_RZ:  drive_next[2*c +: 2] = DRV_PULSE;
            FMT_INV: drive_next[2*c +: 2] = DRV_LOW;
            default: drive_next[2*c +: 2] = DRV_OFF;
          endcase
        end
        default: drive_next[2*c +: 2] = DRV_OFF;
      endcase

      compare_next[c] = (pin_code == PIN_L) || (pin_code == PIN_H);
      expect_next[c]  = (pin_code == PIN_H);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive <= IDLE_DRIVE;
    end else begin
      drive <= emit ? drive_next : IDLE_DRIVE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_wait     <= 1'b0;
      out_eligible <= 1'b0;
      out_mark     <= 1'b0;
    end else begin
      out_valid    <= emit;
      out_wait     <= emit_wait;
      out_eligible <= emit_wait && !wait_end;
      out_mark     <= emit_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_expect  <= expect_next;
      out_compare <= compare_next;
    end
  end

endmodule
