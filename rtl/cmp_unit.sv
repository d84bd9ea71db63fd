// ============================================================================
// cmp_unit.sv    compare, fail counters, fail log and match
// ============================================================================

module cmp_unit
  import seq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         clear,
  input  logic         busy,

  // returned levels and the selected stage
  input  logic [3:0]   sample,
  input  logic         tap_valid,
  input  logic         tap_wait,
  input  logic         tap_eligible,
  input  logic [3:0]   tap_expect,
  input  logic [3:0]   tap_compare,
  input  logic         wait_end,
  input  logic         out_mark,

  // results
  output logic         match,
  output logic [27:0]  vec_count,
  output logic [63:0]  fail_count,
  output logic         any_fail,
  output logic [9:0]   log_count,
  output logic         log_overflow,
  output logic [5:0]   cal_delay,
  output logic         cal_done,

  // fail log writes
  output logic         log_write,
  output logic [8:0]   log_address,
  output logic [31:0]  log_data,

  // memory BIST read-back
  input  logic         bist_clear,
  input  logic         bist_vec_check,
  input  logic         bist_log_check,
  input  logic         bist_expect,
  input  logic [63:0]  vec_word,
  input  logic [31:0]  log_word,
  output logic         bist_vec_fail,
  output logic         bist_log_fail
);

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  logic [3:0]  mismatch;
  logic        counted;
  logic [3:0]  channel_fail;
  logic        result_counted;
  logic [3:0]  result_fail;

  assign mismatch = tap_compare & (sample ^ tap_expect);
  assign counted  = tap_valid && !tap_wait;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_fail[c] = counted && mismatch[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_counted <= 1'b0;
      result_fail    <= 4'd0;
      match          <= 1'b0;
    end else if (clear) begin
      result_counted <= 1'b0;
      result_fail    <= 4'd0;
      match          <= 1'b0;
    end else begin
      result_counted <= counted;
      result_fail    <= channel_fail;
      match          <= !wait_end && tap_valid && tap_wait && tap_eligible && (mismatch == 4'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Vector count and fail counters
  // --------------------------------------------------------------------------

  logic  vector_fail;
  logic  reset_results;

  assign vector_fail   = (result_fail != 4'd0);
  assign reset_results = restart || clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_count <= 28'd0;
    end else if (reset_results) begin
      vec_count <= 28'd0;
    end else if (result_counted) begin
      vec_count <= vec_count + 28'd1;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_count[16*c +: 16] <= 16'd0;
      end else if (reset_results) begin
        fail_count[16*c +: 16] <= 16'd0;
      end else if (result_fail[c] && (fail_count[16*c +: 16] != 16'hffff)) begin
        fail_count[16*c +: 16] <= fail_count[16*c +: 16] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_fail <= 1'b0;
    end else if (reset_results) begin
      any_fail <= 1'b0;
    end else if (vector_fail) begin
      any_fail <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Fail log writer, full at 512 records
  // --------------------------------------------------------------------------

  logic  log_full;

  assign log_full    = log_count[9];
  assign log_write   = vector_fail && !log_full;
  assign log_address = log_count[8:0];
  assign log_data    = {vec_count, result_fail};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_count    <= 10'd0;
      log_overflow <= 1'b0;
    end else if (reset_results) begin
      log_count    <= 10'd0;
      log_overflow <= 1'b0;
    end else if (vector_fail) begin
      if (log_full) begin
        log_overflow <= 1'b1;
      end else begin
        log_count <= log_count + 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Calibration count
  // --------------------------------------------------------------------------

  logic  cal_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_active <= 1'b0;
      cal_done   <= 1'b0;
      cal_delay  <= 6'd0;
    end else if (reset_results) begin
      cal_active <= 1'b0;
      cal_done   <= 1'b0;
      cal_delay  <= 6'd0;
    end else if (out_mark) begin
      cal_active <= !sample[0];
      cal_done   <= sample[0];
      cal_delay  <= sample[0] ? 6'd0 : 6'd1;
    end else if (cal_active) begin
      if (!busy) begin
        cal_active <= 1'b0;
      end else if (sample[0]) begin
        cal_active <= 1'b0;
        cal_done   <= 1'b1;
      end else if (cal_delay != 6'd63) begin
        cal_delay <= cal_delay + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // BIST compare, one cycle after the read word is captured
  // --------------------------------------------------------------------------

  logic  vec_check;
  logic  log_check;
  logic  vec_expect;
  logic  log_expect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_check <= 1'b0;
      log_check <= 1'b0;
    end else begin
      vec_check <= bist_vec_check;
      log_check <= bist_log_check;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_vec_check) begin
      vec_expect <= bist_expect;
    end
    if (bist_log_check) begin
      log_expect <= bist_expect;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_vec_fail <= 1'b0;
      bist_log_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_vec_fail <= 1'b0;
      bist_log_fail <= 1'b0;
    end else begin
      if (vec_check && (vec_word != {64{vec_expect}})) begin
        bist_vec_fail <= 1'b1;
      end
      if (log_check && (log_word != {32{log_expect}})) begin
        bist_log_fail <= 1'b1;
      end
    end
  end

endmodule
